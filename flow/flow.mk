# LAYOUT FLOW
# Each stage saves a database in $(BUILD)/<level>/. A stage reruns only when the content of its
# inputs (scripts, netlist, constraints, the previous database) changes: its checksum file is
# rewritten only when the sums differ, so make sees an unchanged date otherwise.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS := hnb_split hnb_slice hanover_bin
PARTITIONS := hnb_split hnb_slice
STAGES := 1_floorplan 2_pdn 3_scan 4_gpl 5_stitch 6_place 7_cts 8_grt 9_route 10_eco 11_final

MACRO_LEFS := $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256,$(BUILD)/lef/$(macro).lef)
flow_common := flow/setup.tcl flow/sizes.tcl $(MACRO_LEFS)

.PHONY: macro-lefs
macro-lefs: $(MACRO_LEFS)

$(BUILD)/lef/%.lef: flow/macro_lef.py $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	python3 flow/macro_lef.py $(PLATFORM_DIR)/lef/$*.lef $@
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth.v)
sdc = $(or $(SDC_$(1)),constraints/$(1)_func.sdc)
flow_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(call netlist,$(1)) SDC=$(call sdc,$(1))
pnr_run = $(call flow_env,$(1)) $(PNR) -exit -no_splash -log $(BUILD)/$(1)/logs/$(2).log

# STAGE INPUTS
inputs_1_floorplan = flow/floorplan.tcl flow/floorplan_$(1).tcl $(call netlist,$(1)) $(call sdc,$(1)) \
  $(wildcard constraints/$(1)_*.sdc) constraints/partition_pins.sdc \
  $(if $(filter hanover_bin,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib $(BUILD)/$(p)/$(p)_fast.lib))
inputs_2_pdn = flow/pdn.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(BUILD)/$(1)/1_floorplan.odb
inputs_3_scan = flow/scan_swap.tcl $(BUILD)/$(1)/2_pdn.odb
inputs_4_gpl = flow/global_place.tcl $(BUILD)/$(1)/3_scan.odb
inputs_5_stitch = flow/scan_stitch.tcl $(BUILD)/$(1)/4_gpl.odb
inputs_6_place = flow/place.tcl flow/report.tcl $(BUILD)/$(1)/5_stitch.odb
inputs_7_cts = flow/cts.tcl flow/scan_reorder.tcl flow/modes.tcl flow/report.tcl $(foreach mode,func mbist shift,$(wildcard constraints/$(1)_$(mode).sdc)) $(BUILD)/$(1)/6_place.odb
inputs_8_grt = flow/global_route.tcl flow/modes.tcl flow/report.tcl $(BUILD)/$(1)/7_cts.odb
inputs_9_route = flow/route.tcl tools/routed_repair.tcl flow/modes.tcl flow/report.tcl $(BUILD)/$(1)/8_grt.odb
inputs_10_eco = $(if $(filter hanover_bin,$(1)),flow/eco_top.tcl flow/eco_common.tcl tools/routed_repair.tcl tools/port_margin_repair.tcl tools/port_hold_repair.tcl,flow/eco.tcl) \
  flow/modes.tcl flow/report.tcl $(BUILD)/$(1)/9_route.odb
inputs_11_final = flow/final.tcl flow/scan_reorder.tcl flow/modes.tcl $(BUILD)/$(1)/10_eco.odb
inputs_abstract = flow/abstract.tcl $(BUILD)/$(1)/2_pdn.odb
inputs_timing_model = flow/timing_model.tcl $(BUILD)/$(1)/11_final.odb
script_1_floorplan := flow/floorplan.tcl
script_2_pdn := flow/pdn.tcl
script_3_scan := flow/scan_swap.tcl
script_4_gpl := flow/global_place.tcl
script_5_stitch := flow/scan_stitch.tcl
script_6_place := flow/place.tcl
script_7_cts := flow/cts.tcl
script_8_grt := flow/global_route.tcl
script_9_route := flow/route.tcl
script_10_eco := flow/eco.tcl
# The top's ECO also takes out the hold padding that its pre-route clock estimate leaves.
script_10_eco_hanover_bin := flow/eco_top.tcl
script_11_final := flow/final.tcl

.PHONY: flow flow-partitions FORCE
flow: $(foreach level,$(FLOW_LEVELS),flow-$(level))
flow-partitions: $(foreach level,$(PARTITIONS),flow-$(level))

define stage_rules
$(BUILD)/$(1)/$(2).sum: FORCE $(MACRO_LEFS) $(filter %.odb %.lef %.lib,$(call inputs_$(2),$(1)))
	@mkdir -p $(BUILD)/$(1)/logs
	@cat $(flow_common) $(call inputs_$(2),$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$(call pnr_run,$(1),$(2)) $(or $(script_$(2)_$(1)),$(script_$(2)))

.PHONY: flow-$(1)-$(word 2,$(subst _, ,$(2)))
flow-$(1)-$(word 2,$(subst _, ,$(2))): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# PARTITION VIEWS
# The abstract comes from the floorplan with its grid; the timing views from the routed
# partition, one corner a session, without driving cells on the inputs.
define view_rules
$(BUILD)/$(1)/abstract.sum: FORCE $(MACRO_LEFS) $(BUILD)/$(1)/2_pdn.odb
	@cat $(flow_common) $(call inputs_abstract,$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.sum
	$(call pnr_run,$(1),abstract) flow/abstract.tcl

$(BUILD)/$(1)/timing_model.sum: FORCE $(MACRO_LEFS) $(BUILD)/$(1)/11_final.odb
	@cat $(flow_common) $(call inputs_timing_model,$(1)) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/timing_model.sum
	CORNER=$$* SDC_NO_DRIVERS=1 $(call pnr_run,$(1),timing_model_$$*) flow/timing_model.tcl

flow-$(1)-views: $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# TOP VIEWS
# The chip's views of the block: an abstract of the routed top and a timing view for each corner,
# one corner a session, as for the partitions.
$(BUILD)/hanover_bin/views.sum: FORCE $(MACRO_LEFS) $(BUILD)/hanover_bin/11_final.odb
	@cat $(flow_common) flow/top_abstract.tcl flow/timing_model.tcl $(BUILD)/hanover_bin/11_final.odb | md5sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/hanover_bin/hanover_bin.lef: $(BUILD)/hanover_bin/views.sum
	$(call pnr_run,hanover_bin,top_abstract) flow/top_abstract.tcl

$(BUILD)/hanover_bin/hanover_bin_%.lib: $(BUILD)/hanover_bin/views.sum
	CORNER=$* SDC_NO_DRIVERS=1 $(call pnr_run,hanover_bin,timing_model_$*) flow/timing_model.tcl

.PHONY: flow-hanover_bin-views views
flow-hanover_bin-views: $(BUILD)/hanover_bin/hanover_bin.lef $(foreach corner,slow typical fast,$(BUILD)/hanover_bin/hanover_bin_$(corner).lib)
views: $(foreach level,$(FLOW_LEVELS),flow-$(level)-views)

# LEVEL TARGETS
$(foreach level,$(PARTITIONS),$(eval flow-$(level): $(BUILD)/$(level)/final.gds flow-$(level)-views flow-$(level)-picture))
flow-hanover_bin: $(BUILD)/hanover_bin/final.gds flow-hanover_bin-views flow-hanover_bin-picture

# PICTURES
# The open tool draws the placed DEF; 16 colours keep the file small enough to commit.
define picture_rules
$(BUILD)/$(1)/$(1)_place.png: $(BUILD)/$(1)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash -log $(BUILD)/$(1)/logs/picture.log flow/picture.tcl
	convert $$@ -colors 16 $$@

$(BUILD)/$(1)/$(1)_final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	STAGE=final QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash -log $(BUILD)/$(1)/logs/picture_final.log flow/picture.tcl
	convert $$@ -colors 16 $$@

flow-$(1)-picture: $(BUILD)/$(1)/$(1)_place.png $(BUILD)/$(1)/$(1)_final.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call picture_rules,$(level))))

FORCE:

# FINAL VIEWS AND GDS
# The DEF is streamed by the open tool with the cells' GDS; the memories have no layout, and the
# top takes in the partitions' GDS. The technology file names its LEFs from the DEF's folder.
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
level_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
  $(if $(filter hanover_bin,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef))
level_gds = $(GDS_CELLS) $(if $(filter hanover_bin,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))

# The final stage writes the DEF beside its database; the empty recipe makes make look at its
# date again, so the GDS follows it.
define final_rules
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/11_final.odb
	@test -f $$@

$(BUILD)/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(call level_lefs,$(1))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(call level_lefs,$(1)) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/klayout.lyt $(call level_gds,$(1))
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/final.def -rd in_files="$(call level_gds,$(1))" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }

.PHONY: flow-$(1)-gds
flow-$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call final_rules,$(level))))

