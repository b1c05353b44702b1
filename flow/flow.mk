# LAYOUT FLOW
# Each stage saves a database in $(BUILD)/<level>/. A stage reruns only when the content of its
# inputs (scripts, netlist, constraints, the previous database) changes: its checksum file is
# rewritten only when the sums differ, so make sees an unchanged date otherwise.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS := hnb_split hnb_slice hanover_bin
PARTITIONS := hnb_split hnb_slice
STAGES := 1_floorplan 2_pdn 3_scan 4_gpl 5_stitch 6_place

flow_common := flow/setup.tcl flow/sizes.tcl
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth.v)
sdc = $(or $(SDC_$(1)),constraints/$(1)_func.sdc)
flow_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(call netlist,$(1)) SDC=$(call sdc,$(1))
pnr_run = $(call flow_env,$(1)) $(PNR) -exit -no_splash -log $(BUILD)/$(1)/logs/$(2).log

# STAGE INPUTS
inputs_1_floorplan = flow/floorplan.tcl flow/floorplan_$(1).tcl $(call netlist,$(1)) $(call sdc,$(1)) constraints/*.sdc \
  $(if $(filter hanover_bin,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_fast.lib))
inputs_2_pdn = flow/pdn.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(BUILD)/$(1)/1_floorplan.odb
inputs_3_scan = flow/scan_swap.tcl $(BUILD)/$(1)/2_pdn.odb
inputs_4_gpl = flow/global_place.tcl $(BUILD)/$(1)/3_scan.odb
inputs_5_stitch = flow/scan_stitch.tcl $(BUILD)/$(1)/4_gpl.odb
inputs_6_place = flow/place.tcl flow/report.tcl $(BUILD)/$(1)/5_stitch.odb
inputs_abstract = flow/abstract.tcl $(BUILD)/$(1)/2_pdn.odb
inputs_timing_model = flow/timing_model.tcl $(BUILD)/$(1)/6_place.odb
script_1_floorplan := flow/floorplan.tcl
script_2_pdn := flow/pdn.tcl
script_3_scan := flow/scan_swap.tcl
script_4_gpl := flow/global_place.tcl
script_5_stitch := flow/scan_stitch.tcl
script_6_place := flow/place.tcl

.PHONY: flow flow-partitions FORCE
flow: $(foreach level,$(FLOW_LEVELS),flow-$(level))
flow-partitions: $(foreach level,$(PARTITIONS),flow-$(level))

define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(filter %.odb %.lef %.lib,$(call inputs_$(2),$(1)))
	@mkdir -p $(BUILD)/$(1)/logs
	@cat $(flow_common) $(call inputs_$(2),$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$(call pnr_run,$(1),$(2)) $(script_$(2))

.PHONY: flow-$(1)-$(word 2,$(subst _, ,$(2)))
flow-$(1)-$(word 2,$(subst _, ,$(2))): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# PARTITION VIEWS
# The abstract comes from the floorplan with its grid; the timing views from the placed
# partition, one corner a session, without driving cells on the inputs.
define view_rules
$(BUILD)/$(1)/abstract.sum: FORCE $(BUILD)/$(1)/2_pdn.odb
	@cat $(flow_common) $(call inputs_abstract,$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.sum
	$(call pnr_run,$(1),abstract) flow/abstract.tcl

$(BUILD)/$(1)/timing_model.sum: FORCE $(BUILD)/$(1)/6_place.odb
	@cat $(flow_common) $(call inputs_timing_model,$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/timing_model.sum
	CORNER=$$* SDC_NO_DRIVERS=1 $(call pnr_run,$(1),timing_model_$$*) flow/timing_model.tcl

flow-$(1)-views: $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# LEVEL TARGETS
$(foreach level,$(PARTITIONS),$(eval flow-$(level): $(BUILD)/$(level)/6_place.odb flow-$(level)-views flow-$(level)-picture))
flow-hanover_bin: $(BUILD)/hanover_bin/6_place.odb flow-hanover_bin-picture

# PICTURES
# The open tool draws the placed DEF; 16 colours keep the file small enough to commit.
define picture_rules
$(BUILD)/$(1)/$(1)_place.png: $(BUILD)/$(1)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash -log $(BUILD)/$(1)/logs/picture.log flow/picture.tcl
	convert $$@ -colors 16 $$@

flow-$(1)-picture: $(BUILD)/$(1)/$(1)_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call picture_rules,$(level))))

FORCE:
