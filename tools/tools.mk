# Tool commands
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM4    ?= poppy
EQCHECK ?= eqcheck
SIM     ?= verilator

ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_PLATFORM

LEVELS := hnb_split hnb_slice hanover_bin
SLVT_CAP ?= 25

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
level_sdc = constraints/$(1)_func.sdc $(if $(filter hanover_bin,$(1)),constraints/hanover_bin_io.sdc,constraints/partition_pins.sdc)

.PHONY: synth equiv equiv-ci synth-trial-lanes4 $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# SYNTHESIS
# Each level is built on its own; the top takes the partitions as black boxes.
define synth_level
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.v: designs/$(1).json $(call design_files,$(1)) $(call level_sdc,$(1)) tools/synth.tcl
	@mkdir -p $(BUILD)/synth/$(1) $(BUILD)/$(1)
	$(SYNTH) tools/synth.tcl $(1) $(BUILD)/synth/$(1) $(SLVT_CAP) "" $(call design_files,$(1)) \
	  > $(BUILD)/synth/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/synth/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|SEQ-011' $(BUILD)/synth/$(1)/synth.log || true
	cat $(BUILD)/synth/$(1)/cells.txt
	cp $(BUILD)/synth/$(1)/synth.v $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Trial of the slice with four lanes; the committed design keeps its default.
synth-trial-lanes4: designs/hnb_slice.json $(call design_files,hnb_slice) $(call level_sdc,hnb_slice) tools/synth.tcl
	@mkdir -p $(BUILD)/synth/hnb_slice_lanes4
	$(SYNTH) tools/synth.tcl hnb_slice $(BUILD)/synth/hnb_slice_lanes4 $(SLVT_CAP) "LANES=4" $(call design_files,hnb_slice) \
	  > $(BUILD)/synth/hnb_slice_lanes4/synth.log 2>&1 || { tail -20 $(BUILD)/synth/hnb_slice_lanes4/synth.log; exit 1; }
	cat $(BUILD)/synth/hnb_slice_lanes4/cells.txt

# EQUIVALENCE
# The netlist defaults to synthesis; the flow passes its own, scan chains stitched.
define equiv_level
equiv-$(1): $(BUILD)/$(1)/synth.v
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/equiv.sh $(1) $$(or $$(EQUIV_NETLIST),$(BUILD)/$(1)/synth.v) $(BUILD)/synth/$(1)/hints \
	  $(BUILD)/synth/equiv/$(1) $(call design_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# The flow's routed netlist of each level, else its latest by stage number, scan chains stitched.
equiv-ci:
	@status=0; \
	for level in $(LEVELS); do \
	  netlist=$$(ls $(BUILD)/$$level/final.v 2>/dev/null || ls -v $(BUILD)/$$level/[0-9]*_*.v 2>/dev/null | tail -n 1); \
	  if [ -z "$$netlist" ]; then \
	    echo "equiv-ci: the flow has written no netlist of $$level"; \
	    status=1; \
	    continue; \
	  fi; \
	  echo "equiv-ci: $$netlist"; \
	  $(MAKE) --no-print-directory equiv-$$level EQUIV_NETLIST=$$netlist || status=1; \
	done; \
	exit $$status
include tools/checks.mk
include tools/proofs.mk
