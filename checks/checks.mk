# LAYOUT CHECKS
# Floorplan, placement and scan targets, read from each level's DEF by the open tool.

CHECK_LEVELS := hnb_split hnb_slice hanover_bin
check_run = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) DEF=$(2) \
  PARTITION_LEFS="$(3)" $(4) openroad -exit -no_splash $(5)
partition_lefs := $(BUILD)/hnb_split/hnb_split.lef $(BUILD)/hnb_slice/hnb_slice.lef

.PHONY: check-layout check-floorplan check-place check-scan check-cases
check-layout: check-floorplan check-place check-scan

check-floorplan:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_run,$$level,$(BUILD)/$$level/2_pdn.def,$(partition_lefs),ABSTRACT=$(BUILD)/hnb_slice/hnb_slice.lef,checks/floorplan.tcl) \
	    > $(BUILD)/$$level/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)' $(BUILD)/$$level/check_floorplan.log || { tail -3 $(BUILD)/$$level/check_floorplan.log; status=1; }; \
	done; exit $$status

check-place:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_run,$$level,$(BUILD)/$$level/6_place.def,$(partition_lefs),FIGURES=$(BUILD)/$$level/slvt.txt,checks/place.tcl) \
	    > $(BUILD)/$$level/check_place.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)' $(BUILD)/$$level/check_place.log || { tail -3 $(BUILD)/$$level/check_place.log; status=1; }; \
	done; \
	tclsh checks/slvt_total.tcl $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/slvt.txt) || status=1; \
	exit $$status

check-scan:
	@status=0; for level in $(CHECK_LEVELS); do \
	  $(call check_run,$$level,$(BUILD)/$$level/6_place.def,$(partition_lefs),,checks/scan.tcl) \
	    > $(BUILD)/$$level/check_scan.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL)' $(BUILD)/$$level/check_scan.log || { tail -3 $(BUILD)/$$level/check_scan.log; status=1; }; \
	done; exit $$status

# Each check must fail on its bad input in tests/cases.
check-cases:
	@status=0; \
	for spec in hnb_slice:slice_floorplan/2_pdn.def:floorplan hanover_bin:top_channel/2_pdn.def:floorplan \
	            hnb_slice:slice_place/6_place.def:place hnb_split:split_scan/6_place.def:scan; do \
	  level=$${spec%%:*}; rest=$${spec#*:}; file=$${rest%%:*}; check=$${rest#*:}; \
	  if $(call check_run,$$level,tests/cases/$$file,tests/cases/top_channel/partitions.lef,ABSTRACT=tests/cases/slice_floorplan/hnb_slice.lef,checks/$$check.tcl) \
	      > $(BUILD)/case.log 2>&1; then \
	    echo "MISSED $$check on tests/cases/$$file"; status=1; \
	  else \
	    echo "failed as expected: $$check on tests/cases/$$file"; grep "^FAIL" $(BUILD)/case.log | head -4; \
	  fi; \
	done; exit $$status
