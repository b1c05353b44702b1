# LAYOUT CHECKS
# Floorplan, placement and scan targets, read from each level's DEF by the open tool.

CHECK_LEVELS := hnb_split hnb_slice hanover_bin
PENDING_LIST := signoff/pending
check_run = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) DEF=$(2) \
  PARTITION_LEFS="$(3)" $(4) openroad -exit -no_splash $(5)
partition_lefs := $(BUILD)/hnb_split/hnb_split.lef $(BUILD)/hnb_slice/hnb_slice.lef
abstract := ABSTRACT=$(BUILD)/hnb_slice/hnb_slice.lef

# One check on every level. A check counts only when it ends with its own summary line, so a
# crash, a missing file or a time-out fails it even where no FAIL line was printed.
# $(1) check, $(2) stage DEF, $(3) extra environment
define check_levels
status=0; for level in $(CHECK_LEVELS); do \
  log=$(BUILD)/$$level/check_$(1).log; \
  timeout 600 env $(call check_run,$$level,$(BUILD)/$$level/$(2).def,$(partition_lefs),$(3),checks/$(1).tcl) \
    > $$log 2>&1 || status=1; \
  grep -E '^(pass|pending|FAIL)' $$log; \
  grep -q "^checked $$level $(1):" $$log || { echo "FAIL $$level: the $(1) check did not run to its end"; tail -3 $$log; status=1; }; \
done
endef

.PHONY: check-layout check-flow check-floorplan check-place check-scan check-cases check-route check-broadcast check-gating
check-layout: check-floorplan check-place check-scan

check-floorplan:
	@$(call check_levels,floorplan,2_pdn,$(abstract)); exit $$status

check-place:
	@rm -f $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/slvt.txt); $(call check_levels,place,6_place,FIGURES=$(BUILD)/$$level/slvt.txt); \
	tclsh checks/slvt_total.tcl $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/slvt.txt) || status=1; \
	exit $$status

check-scan:
	@$(call check_levels,scan,6_place,); exit $$status

check-route:
	@$(call check_levels,route,final,); exit $$status

# DESCRIPTOR BROADCAST AND CLOCK GATES
# Read from the netlists, the routed ones where they exist. A run counts only when it ends with
# its own summary line. $(1) extra environment
define broadcast_run
status=0; log=$(BUILD)/hanover_bin/check_broadcast.log; \
timeout 600 env PLATFORM_DIR=$(PLATFORM_DIR) $(1) tclsh checks/broadcast.tcl "$(call latest_netlist,hanover_bin)" \
  "$(call latest_netlist,hnb_split)" "$(call latest_netlist,hnb_slice)" > $$log 2>&1 || status=1; \
grep -E '^(pass|pending|FAIL)' $$log; \
grep -q '^checked hanover_bin broadcast:' $$log || { echo "FAIL hanover_bin: the broadcast check did not run to its end"; tail -3 $$log; status=1; }
endef

define gating_run
status=0; log=$(BUILD)/check_gating.log; \
timeout 600 env PLATFORM_DIR=$(PLATFORM_DIR) $(1) tclsh checks/gating.tcl \
  $(foreach level,$(CHECK_LEVELS),$(level) "$(call latest_netlist,$(level))") > $$log 2>&1 || status=1; \
grep -E '^(figure|pending|FAIL)' $$log; \
grep -q '^checked all gating:' $$log || { echo "FAIL all: the gating figures did not run to their end"; tail -3 $$log; status=1; }
endef

check-broadcast:
	@$(call broadcast_run,); exit $$status

check-gating:
	@$(call gating_run,); exit $$status

# CI: every check on the routed design of every level (CHECK_STAGE=6_place for the placed one),
# and the broadcast and clock gates on the latest netlists. Misses listed in the pending list are
# printed as pending; any other miss fails.
CHECK_STAGE ?= final
check-flow:
	@rm -f $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/slvt.txt); status_all=0; \
	echo "== floorplan"; $(call check_levels,floorplan,$(CHECK_STAGE),$(abstract) PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	echo "== place"; $(call check_levels,place,$(CHECK_STAGE),FIGURES=$(BUILD)/$$level/slvt.txt PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	PENDING=$(PENDING_LIST) tclsh checks/slvt_total.tcl $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/slvt.txt) || status_all=1; \
	echo "== scan"; $(call check_levels,scan,$(CHECK_STAGE),PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	echo "== route"; $(call check_levels,route,final,PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	echo "== broadcast"; $(call broadcast_run,PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	echo "== gating"; $(call gating_run,PENDING=$(PENDING_LIST)); [ $$status = 0 ] || status_all=1; \
	exit $$status_all

# Each check must fail on its bad input in tests/cases. The pending case lists the slice's
# utilization miss, so only its unlisted misses (SLVT, slack) may fail it. The route case must
# fail on every item of the check.
check-cases:
	@status=0; \
	for spec in hnb_slice:slice_floorplan/2_pdn.def:floorplan:none hanover_bin:top_channel/2_pdn.def:floorplan:none \
	            hnb_slice:slice_place/6_place.def:place:none hnb_split:split_scan/6_place.def:scan:none \
	            hnb_split:split_route/final.def:route:none hnb_slice:slice_place/6_place.def:place:place_pending/pending; do \
	  level=$${spec%%:*}; rest=$${spec#*:}; file=$${rest%%:*}; rest=$${rest#*:}; check=$${rest%%:*}; list=$${rest#*:}; \
	  pending=; [ $$list = none ] || pending=PENDING=tests/cases/$$list; \
	  if env $$pending $(call check_run,$$level,tests/cases/$$file,tests/cases/top_channel/partitions.lef,ABSTRACT=tests/cases/slice_floorplan/hnb_slice.lef,checks/$$check.tcl) \
	      > $(BUILD)/case.log 2>&1; then \
	    echo "MISSED $$check on tests/cases/$$file ($$list)"; status=1; \
	  elif ! grep -q "^checked $$level $$check:" $(BUILD)/case.log; then \
	    echo "BROKEN $$check on tests/cases/$$file: did not run to its end"; tail -3 $(BUILD)/case.log; status=1; \
	  else \
	    echo "failed as expected: $$check on tests/cases/$$file ($$list)"; grep -E "^(FAIL|pending)" $(BUILD)/case.log | head -6; \
	  fi; \
	  cp $(BUILD)/case.log $(BUILD)/case_$$check.log; \
	done; \
	for item in wiring supply drc slack constraints; do \
	  grep -q "^FAIL hnb_split route-$$item-hnb_split" $(BUILD)/case_route.log \
	    || { echo "MISSED the $$item miss on tests/cases/split_route"; status=1; }; \
	done; \
	grep -q '^pending hnb_slice place-utilization-hnb_slice' $(BUILD)/case.log \
	  || { echo "MISSED the pending utilization row on tests/cases/slice_place"; status=1; }; \
	grep -q '^FAIL hnb_slice place-slvt-hnb_slice' $(BUILD)/case.log \
	  || { echo "MISSED the unlisted SLVT miss beside the pending list"; status=1; }; \
	cases=tests/cases; \
	for spec in broadcast:stages:$$cases/top_broadcast/hanover_bin.v,$$cases/top_broadcast/hnb_split.v,$$cases/top_broadcast/hnb_slice.v \
	            gating:clocks:hnb_slice,$$cases/slice_gating/hnb_slice.v; do \
	  check=$${spec%%:*}; rest=$${spec#*:}; item=$${rest%%:*}; arguments=$$(echo $${rest#*:} | tr , ' '); \
	  if PLATFORM_DIR=$(PLATFORM_DIR) tclsh checks/$$check.tcl $$arguments > $(BUILD)/case.log 2>&1; then \
	    echo "MISSED $$check on $$arguments"; status=1; \
	  elif ! grep -q "^checked .* $$check:" $(BUILD)/case.log; then \
	    echo "BROKEN $$check on $$arguments: did not run to its end"; tail -3 $(BUILD)/case.log; status=1; \
	  elif ! grep -q "^FAIL .* $$check-$$item-" $(BUILD)/case.log; then \
	    echo "MISSED the $$item miss of $$check on $$arguments"; grep FAIL $(BUILD)/case.log; status=1; \
	  else \
	    echo "failed as expected: $$check on $$arguments"; grep -E "^FAIL" $(BUILD)/case.log | head -6; \
	  fi; \
	done; \
	exit $$status

# NETLIST SIMULATION
# Scan shift through every chain, and a four-state reset, on the latest flow netlist of each
# level with the kit's cell models. The top links in the partitions' netlists.
NETSIM_DIR := $(BUILD)/checks
NETSIM_CELLS := $(NETSIM_DIR)/cells
# The routed netlist and its chain list once the level is routed, else the placed ones.
latest_netlist = $(or $(wildcard $(BUILD)/$(1)/final.v),$(lastword $(shell ls -v $(BUILD)/$(1)/[0-9]*_*.v 2>/dev/null)))
chain_list = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/scan_chains_final.txt,$(BUILD)/$(1)/scan_chains.txt)
top_partitions = u_split 8 "$(call latest_netlist,hnb_split)" $(call chain_list,hnb_split) \
  $(foreach s,0 1 2 3,u_slice$(s) $(shell echo $$((16 + 12 * $(s)))) "$(call latest_netlist,hnb_slice)" $(call chain_list,hnb_slice))
partition_netlists = $(if $(filter hanover_bin,$(1)),"$(call latest_netlist,hnb_split)" "$(call latest_netlist,hnb_slice)")

# The kit models only the RVT cells. Copies under the LVT and SLVT names are made at run time.
$(NETSIM_CELLS)/cells.f:
	@rm -rf $(NETSIM_CELLS); mkdir -p $(NETSIM_CELLS)
	@for vt in R L SL; do for file in $(ASAP7_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" $$file \
	    > $(NETSIM_CELLS)/$${vt}_$$(basename $$file); \
	done; done
	@{ echo tb/hnb_fault_pkg.sv; ls tb/macros/fake*.sv $(NETSIM_CELLS)/*.v; } > $@

# $(1) check, $(2) level, $(3) netlist, $(4) run folder, $(5) more arguments of the testbench writer
define netlist_check
  dir=$(4); mkdir -p $$dir; rm -f $$dir/$(1)*; \
  if ! tclsh checks/$(1).tcl $$dir/$(1)_tb.sv $(2) "$(3)" $(5) > $$dir/$(1)_tb.log 2>&1; then \
    echo "FAIL $(2) $(1): no testbench"; cat $$dir/$(1)_tb.log; status=1; \
  else \
    sed 's/^/$(2): /' $$dir/$(1)_tb.log; \
    { cat $(NETSIM_CELLS)/cells.f; for file in "$(3)" $(call partition_netlists,$(2)); do echo $$file; done; echo $$dir/$(1)_tb.sv; } > $$dir/$(1).f; \
    $(call sim4_netlist,$$dir/$(1).f,$(1)_tb,$$dir/$(1).log); code=$$?; \
    [ $$code = 0 ] || { echo "FAIL $(2) $(1): the simulator ended with $$code (124 is the time-out)"; status=1; }; \
    grep -E '^(FAIL|$(subst _, ,$(1)):)' $$dir/$(1).log | sed 's/^/$(2): /'; \
    grep -q '^$(subst _, ,$(1)): .* 0 failed' $$dir/$(1).log && ! grep -q '^FAIL' $$dir/$(1).log \
      || { echo "FAIL $(2) $(1): see $$dir/$(1).log"; tail -3 $$dir/$(1).log; status=1; }; \
  fi
endef

.PHONY: check-scan-shift check-reset-x check-netlist-cases \
  $(addprefix check-scan-shift-,$(CHECK_LEVELS)) $(addprefix check-reset-x-,$(CHECK_LEVELS))
check-scan-shift: $(addprefix check-scan-shift-,$(CHECK_LEVELS))
check-reset-x: $(addprefix check-reset-x-,$(CHECK_LEVELS))

$(addprefix check-scan-shift-,$(CHECK_LEVELS)): check-scan-shift-%: $(NETSIM_CELLS)/cells.f
	@status=0; $(call netlist_check,scan_shift,$*,$(call latest_netlist,$*),$(NETSIM_DIR)/$*,$(call chain_list,$*) \
	  $(if $(filter hanover_bin,$*),$(top_partitions))); exit $$status

$(addprefix check-reset-x-,$(CHECK_LEVELS)): check-reset-x-%: $(NETSIM_CELLS)/cells.f
	@status=0; $(call netlist_check,reset_x,$*,$(call latest_netlist,$*),$(NETSIM_DIR)/$*,); exit $$status

# Each netlist check must fail on a copy of a flow netlist with one fault put in
# (tests/cases/scan_swap and tests/cases/reset_cut).
CASE_DIR := $(NETSIM_DIR)/cases
check-netlist-cases: $(NETSIM_CELLS)/cells.f
	@status=0; chains=$(call chain_list,hnb_slice); \
	tclsh checks/netlist_case.tcl "$(call latest_netlist,hnb_slice)" $(CASE_DIR)/scan_swap/netlist.v swap_si \
	  "$$(awk '$$1 == 0 {print $$6}' $$chains)" "$$(awk '$$1 == 1 {print $$6}' $$chains)" || status=1; \
	tclsh checks/netlist_case.tcl "$(call latest_netlist,hnb_split)" $(CASE_DIR)/reset_cut/netlist.v loop_d \
	  'u_output.desc_valid$$_DFF_P_' || status=1; \
	[ $$status = 0 ] || { echo "FAIL: the faulty netlists were not written"; exit 1; }; \
	( $(call netlist_check,scan_shift,hnb_slice,$(CASE_DIR)/scan_swap/netlist.v,$(CASE_DIR)/scan_swap,$$chains); exit $$status ) > $(CASE_DIR)/scan_swap.txt; \
	( $(call netlist_check,reset_x,hnb_split,$(CASE_DIR)/reset_cut/netlist.v,$(CASE_DIR)/reset_cut,); exit $$status ) > $(CASE_DIR)/reset_cut.txt; \
	for spec in scan_swap:scan_shift reset_cut:reset_x; do \
	  case=$${spec%%:*}; log=$(CASE_DIR)/$$case/$${spec#*:}.log; \
	  if grep -q '^FAIL' $(CASE_DIR)/$$case.txt && grep -qE '^(scan shift|reset x): .* [1-9][0-9]* failed' $$log; then \
	    echo "failed as expected: $$case"; grep FAIL $(CASE_DIR)/$$case.txt | head -4; \
	  else \
	    echo "MISSED $$case"; cat $(CASE_DIR)/$$case.txt; status=1; \
	  fi; \
	done; exit $$status

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session, every mode at the slow and fast
# corners. It fails only when it cannot run; the figures go to the run record.
.PHONY: flat-timing
flat-timing: $(foreach level,hnb_split hnb_slice hanover_bin,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
	@mkdir -p $(BUILD)/flat
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) REPORT=$(BUILD)/flat/flat_timing.rpt \
	  timeout 1800 $(PNR) -exit -no_splash -threads 8 -log $(BUILD)/flat/flat_timing.log checks/flat_timing.tcl
	@grep -c '^scene .* wns_ns' $(BUILD)/flat/flat_timing.rpt | grep -qx 12 \
	  || { echo "flat timing: twelve scene lines expected"; exit 1; }
	@grep '^scene' $(BUILD)/flat/flat_timing.rpt

# TOP IR DROP WITH SPREAD PARTITION POWER
# The sign-off run draws each partition's power at one node in its middle. This check spreads
# it over the partition's V6 vias instead, on the layout, power and partition reports of the
# whole sign-off runs under SIGNOFF_DIR. It is run by hand after those runs, and fails when a
# report is missing.
SIGNOFF_DIR ?= $(BUILD)/signoff
IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/hanover_bin.limits.toml)
ir_top_run = python3 checks/ir_top.py --def $(1) --net $(2) --volts 0.7 --rc $(PLATFORM_DIR)/setRC.tcl \
  --lef $(BUILD)/hnb_split/hnb_split.lef --lef $(BUILD)/hnb_slice/hnb_slice.lef \
  --partition u_split=$(SIGNOFF_DIR)/hnb_split/report.json \
  $(foreach s,0 1 2 3,--partition u_slice$(s)=$(SIGNOFF_DIR)/hnb_slice/report.json) \
  --cells $(SIGNOFF_DIR)/hanover_bin/power/instances.tsv --limit $(IR_LIMIT)

.PHONY: check-ir-top check-ir-top-case
check-ir-top:
	@status=0; for net in VDD VSS; do \
	  $(call ir_top_run,$(SIGNOFF_DIR)/hanover_bin/layout/final.def,$$net) > $(BUILD)/check_ir_top_$$net.log 2>&1 || status=1; \
	  cat $(BUILD)/check_ir_top_$$net.log; \
	  grep -q "^checked hanover_bin ir_top $$net: pass" $(BUILD)/check_ir_top_$$net.log || status=1; \
	done; exit $$status

# The same check on a copy of the top's DEF without the V7 vias over the split must fail.
check-ir-top-case:
	@python3 tests/cases/ir_top/cut_vias.py $(SIGNOFF_DIR)/hanover_bin/layout/final.def $(BUILD)/ir_top_case.def \
	  7344 8640 89424 328320 || exit 1; \
	if $(call ir_top_run,$(BUILD)/ir_top_case.def,VDD) > $(BUILD)/check_ir_top_case.log 2>&1; then \
	  echo "MISSED the cut V7 vias over the split"; cat $(BUILD)/check_ir_top_case.log; exit 1; \
	fi; \
	grep -q "^FAIL VDD u_split" $(BUILD)/check_ir_top_case.log || { echo "BROKEN: no verdict on u_split"; cat $(BUILD)/check_ir_top_case.log; exit 1; }; \
	echo "failed as expected: the top IR check without the V7 vias over the split"; grep "^FAIL" $(BUILD)/check_ir_top_case.log

# LANE SURVIVOR MITERS
# The lane survivors that the equivalence check left undecided, each on a miter of lane 6 and its mutated
# copy, proved by the open model checker. The bad case changes an output and has to end with a difference.
MITER_CASES ?= victim_install clear_slot15
MITER_BAD_CASE ?= lane_append
MITER_BUDGET ?= 900
MITER_DIR := $(BUILD)/miter

.PHONY: prove-lane-survivors prove-lane-survivors-case

prove-lane-survivors:
	@mkdir -p $(MITER_DIR); [ -n "$(strip $(MITER_CASES))" ] || { echo "prove-lane-survivors: no cases are listed"; exit 1; }; failed=0; \
	for name in $(MITER_CASES); do \
	  checks/mutant_miter.sh tests/cases/mutants/$$name $(MITER_DIR)/$$name $(MITER_BUDGET) > $(MITER_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep '^miter ' $(MITER_DIR)/$$name.log || tail -5 $(MITER_DIR)/$$name.log; \
	  [ $$status -eq 0 ] || { echo "prove-lane-survivors: $$name ends with exit $$status"; failed=$$((failed + 1)); }; \
	done; \
	echo "prove-lane-survivors: $$failed of $(words $(MITER_CASES)) miters failed"; \
	[ $$failed -eq 0 ]

prove-lane-survivors-case:
	@mkdir -p $(MITER_DIR); \
	checks/mutant_miter.sh tests/cases/mutants/$(MITER_BAD_CASE) $(MITER_DIR)/$(MITER_BAD_CASE) $(MITER_BUDGET) \
	  > $(MITER_DIR)/$(MITER_BAD_CASE).log 2>&1; \
	status=$$?; \
	grep '^miter ' $(MITER_DIR)/$(MITER_BAD_CASE).log || tail -5 $(MITER_DIR)/$(MITER_BAD_CASE).log; \
	if [ $$status -eq 1 ]; then \
	  echo "prove-lane-survivors-case: $(MITER_BAD_CASE) is told apart from the original, as it must be"; \
	else \
	  echo "prove-lane-survivors-case: $(MITER_BAD_CASE) ends with exit $$status, not a difference"; exit 1; \
	fi
