# HAND-OFF VIEWS
# Each level's views are copied from its final layout into $(HANDOFF_DIR)/<level>/, and each
# view is then read once in a fresh session of the open tools. A session passes only when it
# prints its own pass line, so a crash, a missing file or a time-out fails the view. The top
# reads the partitions' views from the hand-off, so the partitions are collected first.

FINAL_STAGE ?= 10_final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := hnb_split hnb_slice hanover_bin
HANDOFF_TIMEOUT ?= 900
HANDOFF_MEMORIES := $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256,$(BUILD)/lef/$(macro).lef)
PYTHON_EXE ?= python3
SIGNOFF_DIR ?= $(BUILD)/signoff

handoff_modes = $(if $(filter hanover_bin,$(1)),func mbist shift,func shift)
handoff_gds_arguments = $(if $(filter hanover_bin,$(1)),--memories 70 \
  --partition hnb_split=$(2)/hnb_split/hnb_split.gds --partition hnb_slice=$(2)/hnb_slice/hnb_slice.gds)

# One session. $(1) level, $(2) view, $(3) hand-off folder, $(4) command with its environment
define handoff_session
log=$(3)/logs/$(1)_$(2).log; \
timeout $(HANDOFF_TIMEOUT) env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$(3) LEVEL=$(1) VIEW=$(2) $(4) > $$log 2>&1; \
code=$$?; grep -E '^(FAIL|note|loaded) ' $$log; \
if [ $$code != 0 ] || ! grep -q "^loaded $(1) $(2): pass" $$log; then \
  grep -q "^loaded $(1) $(2):" $$log || { echo "FAIL $(1) $(2): the session ended with $$code before its result (124 is the time-out)"; tail -3 $$log; }; \
  status=1; \
fi
endef

# Every view of one level. $(1) level, $(2) hand-off folder
define handoff_loads
$(call handoff_session,$(1),database,$(2),$(handoff_db_load)); \
$(call handoff_session,$(1),layout,$(2),openroad -exit -no_splash -threads 2 checks/handoff_layout.tcl); \
$(call handoff_session,$(1),gds,$(2),$(PYTHON_EXE) checks/handoff_gds.py --level $(1) --gds $(2)/$(1)/$(1).gds \
  --def $(2)/$(1)/$(1).def $(call handoff_gds_arguments,$(1),$(2))); \
$(call handoff_session,$(1),liberty,$(2),sta -exit -no_splash checks/handoff_liberty.tcl); \
for mode in $(call handoff_modes,$(1)); do \
  $(call handoff_session,$(1),mode-$$mode,$(2),MODE=$$mode sta -exit -no_splash checks/handoff_sdc.tcl); \
done; \
$(call handoff_session,$(1),chains,$(2),sta -exit -no_splash checks/handoff_chains.tcl); \
$(call handoff_session,$(1),parasitics,$(2),SPEF=$(1).spef sta -exit -no_splash checks/handoff_spef.tcl); \
for spef in $$(cd $(2)/$(1) && ls $(1)_signoff_*.spef 2>/dev/null); do \
  corner=$${spef#$(1)_signoff_}; corner=$${corner%.spef}; \
  $(call handoff_session,$(1),signoff-$$corner,$(2),SPEF=$$spef sta -exit -no_splash checks/handoff_spef.tcl); \
done
endef

.PHONY: handoff handoff-case $(addprefix handoff-,$(HANDOFF_LEVELS))

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@status=0; mkdir -p $(HANDOFF_DIR)/memories $(HANDOFF_DIR)/logs; rm -f $(HANDOFF_DIR)/logs/$*_*.log; \
	for file in $(HANDOFF_MEMORIES); do \
	  cp -p $$file $(HANDOFF_DIR)/memories/ || { echo "FAIL $* collect: missing $$file"; status=1; }; \
	done; \
	$(call handoff_session,$*,collect,$(HANDOFF_DIR),python3 flow/handoff_collect.py --level $* --build $(BUILD) \
	  --stage $(FINAL_STAGE) --modes "$(call handoff_modes,$*)" --signoff $(SIGNOFF_DIR) --out $(HANDOFF_DIR)); \
	$(call handoff_loads,$*,$(HANDOFF_DIR)); \
	exit $$status

handoff:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  echo "== $$level"; $(MAKE) --no-print-directory handoff-$$level || status=1; \
	done; \
	cat $(HANDOFF_DIR)/logs/*.log 2>/dev/null | grep -h '^loaded ' > $(HANDOFF_DIR)/handoff.txt; \
	echo "handoff: $$(grep -c ': pass' $(HANDOFF_DIR)/handoff.txt) views loaded, $$(grep -vc ': pass' $(HANDOFF_DIR)/handoff.txt) failed"; \
	exit $$status
