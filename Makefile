# Snipefish-MCS implementation flow

THREADS ?= 4
BUILD ?= build
RTL ?= $(wildcard rtl/*.sv)

LEVELS := queue_slice batch_former snipefish
PARTITIONS := queue_slice batch_former
STAGES := floorplan macros pins pdn scan place cts route detail eco final

OPENROAD := openroad -no_init -no_splash -exit
export QT_QPA_PLATFORM := offscreen

.PHONY: ci signoff flat model cases images ci-flow ci-early ci-floorplan $(foreach stage,synth $(STAGES) gds early clean,$(addprefix $(stage)-,$(LEVELS))) \
  $(addprefix abstract-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS)) $(addprefix scan-shift-,$(LEVELS)) crossings-snipefish FORCE
.DELETE_ON_ERROR:

# Input stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that changes, so a
# stage runs again when the content of an input changes, not its date.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Checkpoints of each stage
checkpoint_synth := 1_synth.v
checkpoint_floorplan := 2_floorplan.odb
checkpoint_macros := 3_macros.odb
checkpoint_pins := 4_pins.odb
checkpoint_pdn := 5_pdn.odb
checkpoint_scan := 6_scan.odb
checkpoint_place := 7_place.odb
checkpoint_cts := 8_cts.odb
checkpoint_route := 9_route.odb
checkpoint_detail := 10_detail.odb
checkpoint_eco := 11_eco.odb
checkpoint_final := final.odb
previous_floorplan := synth
previous_macros := floorplan
previous_pins := macros
previous_pdn := pins
previous_scan := pdn
previous_place := scan
previous_cts := place
previous_route := cts
previous_detail := route
previous_eco := detail
previous_final := eco

# Inputs beyond a stage's script and previous checkpoint
# The batch former takes its height and its slice pins from the slice. The top takes its
# partitions from their early views up to placement and from the hand-off views after.
FLOW_COMMON := flow/settings.tcl flow/open.tcl
# Only the stages that repair timing read the shared repair procedures.
REPAIR := flow/repair.tcl
# A partition's functional SDC sources its port budget set.
sdc = constraints/$(1).func.sdc $(wildcard constraints/budgets/$(1).rebudget.tcl)
VIEWS := $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD)/$(partition)/$(partition),.lef .slow.lib .fast.lib))
# The floorplan, macro and pin stages share the channel between the slices of a side.
inputs_floorplan = $(BUILD)/$(1)/1_synth.synchronizers flow/column.tcl
inputs_macros = flow/column.tcl
inputs_pins = flow/column.tcl
inputs_scan = $(BUILD)/$(1)/1_synth.synchronizers
inputs_place = $(BUILD)/$(1)/1_synth.modules $(call sdc,$(1)) $(REPAIR)
# The tree stage and the ECO stage balance the port registers' clock arrivals, the second on the
# extracted tree, with the procedures of flow/clock_balance.tcl.
inputs_cts = $(BUILD)/$(1)/1_synth.modules $(call sdc,$(1)) $(REPAIR) flow/clock_balance.tcl
inputs_route = $(inputs_cts)
inputs_eco = $(inputs_cts)
inputs_final = $(inputs_cts)
inputs_batch_former_floorplan := $(BUILD)/queue_slice/2_floorplan.outline
inputs_batch_former_pins := $(BUILD)/queue_slice/2_floorplan.outline $(BUILD)/queue_slice/4_pins.plan
FINAL_VIEWS := $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD)/$(partition)/views/$(partition),.lef .slow.lib .fast.lib))
$(foreach stage,floorplan macros pins pdn scan place,$(eval inputs_snipefish_$(stage) := $(VIEWS)))
$(foreach stage,cts route detail eco final,$(eval inputs_snipefish_$(stage) := $(FINAL_VIEWS)))

# Synthesis
define synth_rules
$(BUILD)/$(1)/1_synth.inputs: flow/synth.tcl flow/settings.tcl $(RTL) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	cd $(BUILD)/$(1) && LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) RTL_FILES="$$(abspath $(RTL))" \
	  yosys -c $$(abspath flow/synth.tcl) > 1_synth.log 2>&1 || (tail -20 1_synth.log; exit 1)

$(BUILD)/$(1)/1_synth.synchronizers $(BUILD)/$(1)/1_synth.modules: $(BUILD)/$(1)/1_synth.v ;

synth-$(1): $(BUILD)/$(1)/1_synth.v
endef

# OpenROAD stages
define stage_rules
$(BUILD)/$(1)/$(checkpoint_$(2)).inputs: flow/$(2).tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(checkpoint_$(previous_$(2))) \
    $(call inputs_$(2),$(1)) $(inputs_$(1)_$(2)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(checkpoint_$(2)): $(BUILD)/$(1)/$(checkpoint_$(2)).inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) \
	  $(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1)/$(basename $(checkpoint_$(2))).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/$(basename $(checkpoint_$(2))).log; exit 1)

$(2)-$(1): $(BUILD)/$(1)/$(checkpoint_$(2))
endef

# GDS
# The top's stream takes in the partitions' own.
gds_inputs_snipefish := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds $(BUILD)/$(partition)/views/$(partition).lef)

define gds_rules
$(BUILD)/$(1)/final.gds.inputs: flow/gds.sh $(BUILD)/$(1)/final.odb $(gds_inputs_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.gds.inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) BUILDS=$$(abspath $(BUILD)) \
	  PARTITION_VIEWS="$(if $(filter $(1),$(PARTITIONS)),,$(PARTITIONS))" \
	  flow/gds.sh > $(BUILD)/$(1)/final_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/final_gds.log; exit 1)

gds-$(1): $(BUILD)/$(1)/final.gds
endef

# Partition views for the top
# Early views come from the globally routed partition and are what the top is built on. The
# hand-off views in views/ come from the final database and are what sign-off times the top
# with. The hand-off LEF is checked against the early one, so it is made after it. One corner
# a session: with several loaded, the fast view gets the slow clock-to-output.
define abstract_rules
$(BUILD)/$(1)/$(1).inputs: flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON) $(BUILD)/$(1)/9_route.odb $(call sdc,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) VIEW=lef VIEW_SOURCE=early \
	  $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/9_abstract_lef.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/9_abstract_lef.log; exit 1)

$(BUILD)/$(1)/$(1).%.lib: $(BUILD)/$(1)/$(1).inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) VIEW=$$* VIEW_SOURCE=early \
	  $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/9_abstract_$$*.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/9_abstract_$$*.log; exit 1)

$(BUILD)/$(1)/views/$(1).inputs: flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON) $(BUILD)/$(1)/final.odb $(call sdc,$(1)) \
    $(BUILD)/$(1)/$(1).lef FORCE
	$$(stamp)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1).inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) VIEW=lef VIEW_SOURCE=final \
	  $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/views_lef.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/views_lef.log; exit 1)

$(BUILD)/$(1)/views/$(1).%.lib: $(BUILD)/$(1)/views/$(1).inputs
	LEVEL=$(1) BUILD=$$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) VIEW=$$* VIEW_SOURCE=final \
	  $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/views_$$*.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/views_$$*.log; exit 1)

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(addprefix $(BUILD)/$(1)/$(1).,slow.lib fast.lib)
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(addprefix $(BUILD)/$(1)/views/$(1).,slow.lib fast.lib typical.lib)
endef

# Nets across the batch former, by interface, from the placed top
# The top's clock tree waits for the report, so that every build of the top has it.
$(BUILD)/snipefish/7_place.crossings.inputs: flow/crossings.tcl $(FLOW_COMMON) $(BUILD)/snipefish/7_place.odb $(VIEWS) FORCE
	$(stamp)

$(BUILD)/snipefish/7_place.crossings: $(BUILD)/snipefish/7_place.crossings.inputs
	LEVEL=snipefish BUILD=$(abspath $(BUILD)/snipefish) THREADS=$(THREADS) \
	  $(OPENROAD) flow/crossings.tcl > $(BUILD)/snipefish/7_place_crossings.log 2>&1 \
	  || (tail -20 $(BUILD)/snipefish/7_place_crossings.log; exit 1)

crossings-snipefish: $(BUILD)/snipefish/7_place.crossings
inputs_snipefish_cts += $(BUILD)/snipefish/7_place.crossings flow/top_clock.tcl
# The top's ECO stage reads its repeater procedures from a file of its own.
inputs_snipefish_eco += flow/top_eco.tcl

# Early sign-off of the constraints
# The slice is checked on its placed database, the other levels on their netlists. The log
# is printed whether the check passes or fails.
early_input_queue_slice := $(BUILD)/queue_slice/7_place.odb
early_input_batch_former := $(BUILD)/batch_former/1_synth.v
early_input_snipefish := $(BUILD)/snipefish/1_synth.v

define early_rules
early-$(1): $(early_input_$(1))
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(THREADS) --early $$< --out $(BUILD)/signoff/$(1).early \
	  > $(BUILD)/signoff/$(1).early.log 2>&1; status=$$$$?; cat $(BUILD)/signoff/$(1).early.log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

$(BUILD)/queue_slice/2_floorplan.outline: $(BUILD)/queue_slice/2_floorplan.odb ;
$(BUILD)/queue_slice/4_pins.plan: $(BUILD)/queue_slice/4_pins.odb ;

# Clean
$(foreach level,$(LEVELS),$(eval clean-$(level): ; rm -rf $(BUILD)/$(level)))

# CI
# The slice through placement. The stages stop on an illegal macro (macros), an unconnected
# supply (pdn), and a constraint that matches nothing or an unconstrained endpoint (place).
# The three targets can run side by side, for example make -j 3 THREADS=5 on 15 cores.
ci-flow: place-queue_slice

ci-early: $(addprefix early-,$(LEVELS))

ci-floorplan: $(BUILD)/queue_slice/7_place.odb
	LEVEL=queue_slice DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=queue_slice DATABASE=$< $(OPENROAD) scripts/check_floorplan_bad.tcl

# Everything that CI runs
ci:
	scripts/ci.sh

# Sign-off
# Every level is built and run whole in both modes, partitions first, followed by the project's
# own checks. Sign-off's configurations name build/, so this target takes no other BUILD.
signoff:
	THREADS=$(THREADS) TOP_THREADS=$(or $(TOP_THREADS),$(THREADS)) scripts/signoff.sh

# Own checks on the final layouts
targets-%: $(BUILD)/%/final.odb
	LEVEL=$* DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

scan-shift-queue_slice scan-shift-batch_former: scan-shift-%: $(BUILD)/%/final.odb
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/scan_shift.sh $* $(BUILD)/$*/final.v

scan-shift-snipefish: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/scan_shift.sh snipefish $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)

# Flat timing across both levels, from each level's sign-off folder
flat:
	FLAT_LOGS=$(BUILD)/flat scripts/flat_timing.sh $(BUILD)/signoff/snipefish $(BUILD)/signoff/queue_slice $(BUILD)/signoff/batch_former

# Protocol models, outside CI
model:
	sh murphi/run.sh

# Directed case files from the reference model
cases:
	python3 model/make_cases.py

# Layout pictures for the documents, from each level's placed and final images (ImageMagick)
images:
	mkdir -p doc/images
	for level in $(LEVELS); do for stage in 7_place final; do \
	  convert $(BUILD)/$$level/$$stage.png -resize 800x800 doc/images/$${level}_$${stage#7_}.png; done; done

# Hand-off to chip integration
# The top's pins come from the pin order file. The hand-off packs what the last run built and
# signed off, and rebuilds nothing: the final databases, the partitions' views (views-PARTITION)
# and each level's sign-off folder must be there. RUN names that run, and SDC_COMMIT the commit
# whose constraints it signed off, where they have changed since.
RUN ?=
SDC_COMMIT ?=

$(BUILD)/snipefish/4_pins.odb.inputs: constraints/snipefish.pins

.PHONY: handoff check-pins check-handoff
handoff:
	BUILD=$(BUILD) RUN=$(RUN) SDC_COMMIT=$(SDC_COMMIT) THREADS=$(THREADS) scripts/handoff.sh

# The pin check on the top's final database, then on a damaged copy, where it must fail
check-pins:
	DATABASE=$(BUILD)/snipefish/final.odb $(OPENROAD) scripts/check_pins.tcl
	DATABASE=$(BUILD)/snipefish/final.odb $(OPENROAD) scripts/check_pins_bad.tcl

# The hand-off's integration checks on a damaged copy of the last hand-off, where they must fail
check-handoff:
	scripts/check_handoff_bad.sh $(BUILD)/handoff $(BUILD)/signoff $(BUILD)/handoff.work
