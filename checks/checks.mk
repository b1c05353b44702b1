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
	for report in negative short; do \
	  if checks/flat_slack.sh tests/cases/flat_timing/$$report.rpt > $(BUILD)/case.log 2>&1; then \
	    echo "MISSED flat timing on tests/cases/flat_timing/$$report.rpt"; status=1; \
	  elif ! grep -q "^flat timing: " $(BUILD)/case.log; then \
	    echo "BROKEN flat timing on tests/cases/flat_timing/$$report.rpt"; tail -3 $(BUILD)/case.log; status=1; \
	  else \
	    echo "failed as expected: flat timing on tests/cases/flat_timing/$$report.rpt"; grep "^flat timing: " $(BUILD)/case.log; \
	  fi; \
	done; \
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

# CHIP MBIST
# The BIST procedure over AXI4-Lite on the assembled chip: the top's netlist with the split's
# and the slice's (four times) linked in, and the macros' models. The clean run must pass on all
# 70 macros, and each fault run must show its stuck read data bit on its macro's fail bit alone.
# A fault is run:instance:bit:value:macro number, and the last one, in every macro's u_mem, must
# show on all 70 fail bits. Each run is its own simulation, and counts only with its summary line
# and both BIST runs' result lines.
CHIP_MBIST_DIR := $(NETSIM_DIR)/chip_mbist
CHIP_MBIST_FAULTS := 'pool:u_split.u_pool1:130:1:1' 'cache:u_slice2.g_lane[3].u_lane.u_cache:41:0:44' \
  'tail:u_slice3.g_lane[7].u_lane.u_tail:17:1:69' 'every:u_mem:31:0:all'

.PHONY: check-chip-mbist
check-chip-mbist: SIM4_THREADS = 1
check-chip-mbist: SIM4_BUILD_THREADS = 1
check-chip-mbist: $(NETSIM_CELLS)/cells.f
	@status=0; dir=$(CHIP_MBIST_DIR); mkdir -p $$dir; rm -f $$dir/*; \
	if ! tclsh checks/chip_mbist.tcl $$dir/chip_mbist_tb.sv hanover_bin "$(call latest_netlist,hanover_bin)" \
	    > $$dir/chip_mbist_tb.log 2>&1; then \
	  echo "FAIL hanover_bin chip mbist: no testbench"; cat $$dir/chip_mbist_tb.log; exit 1; \
	fi; \
	cat $$dir/chip_mbist_tb.log; \
	for spec in clean $(CHIP_MBIST_FAULTS); do \
	  run=$${spec%%:*}; \
	  { cat $(NETSIM_CELLS)/cells.f; \
	    for file in "$(call latest_netlist,hanover_bin)" $(call partition_netlists,hanover_bin); do echo $$file; done; \
	    echo $$dir/chip_mbist_tb.sv; echo "+run=$$run"; \
	    echo "$$spec" | awk -F: 'NF == 5 {print "+fault=" $$2; print "+fault_bit=" $$3; print "+fault_value=" $$4; print "+fault_macro=" $$5}'; \
	  } > $$dir/$$run.f; \
	  start=$$(date +%s); \
	  $(call sim4_netlist,$$dir/$$run.f,chip_mbist_tb,$$dir/$$run.log); code=$$?; \
	  grep -E '^(FAIL|chip mbist:)' $$dir/$$run.log; \
	  echo "chip mbist: $$run: the simulation ended with $$code after $$(( $$(date +%s) - start )) s"; \
	  [ $$code = 0 ] || { echo "FAIL $$run: the simulator ended with $$code (124 is the time-out)"; status=1; }; \
	  grep -q "^chip mbist: $$run: 2 BIST runs, .* 0 failed$$" $$dir/$$run.log \
	    && [ $$(grep -cE "^chip mbist: $$run (mode|MBIST_START): .*: pass$$" $$dir/$$run.log) = 2 ] \
	    && ! grep -q '^FAIL' $$dir/$$run.log \
	    || { echo "FAIL $$run: see $$dir/$$run.log"; tail -3 $$dir/$$run.log; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "chip mbist: clean run and $(words $(CHIP_MBIST_FAULTS)) fault runs passed"; \
	exit $$status

# FLAT TIMING
# Both levels' routed netlists and parasitics in one session, every mode at the slow and fast
# corners. It fails when it cannot run and when any scene has negative slack.
.PHONY: flat-timing
flat-timing: $(foreach level,hnb_split hnb_slice hanover_bin,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
	@mkdir -p $(BUILD)/flat
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) REPORT=$(BUILD)/flat/flat_timing.rpt \
	  timeout 1800 $(PNR) -exit -no_splash -threads 8 -log $(BUILD)/flat/flat_timing.log checks/flat_timing.tcl
	checks/flat_slack.sh $(BUILD)/flat/flat_timing.rpt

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

# GENERATED TABLES
# doc/scan_chains.rst and doc/mbist_macros.inc are generated from each level's netlist, and the
# chain table from its chain list too, the routed ones once the level is routed. Each check writes
# its table into the build folder and fails on any difference from the committed page, and when
# the generator stops on a chain or fail bit that the netlists do not bear out.
TABLE_DIR := $(BUILD)/doc
# $(1) generator command, $(2) table it writes, $(3) committed page, $(4) name
define table_check
mkdir -p $(TABLE_DIR); rm -f $(2); status=0; \
$(1) || status=1; \
if [ $$status = 0 ]; then \
  diff -u $(3) $(2) || { echo "FAIL $(4): $(3) differs from the build, see the diff above"; status=1; }; \
else \
  echo "FAIL $(4): no table written"; \
fi; \
[ $$status = 0 ] && echo "pass $(4): $(3) matches the build"
endef

# $(1) table to write, $(2) the slice's chain list
chain_table_run = python3 checks/chain_table.py --out $(1) \
  --top "$(call latest_netlist,hanover_bin)" $(call chain_list,hanover_bin) \
  --split "$(call latest_netlist,hnb_split)" $(call chain_list,hnb_split) \
  --slice "$(call latest_netlist,hnb_slice)" $(2) \
  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --sdc constraints/hanover_bin_shift.sdc
# $(1) table to write, $(2) the slice's netlist
macro_table_run = python3 checks/macro_table.py --out $(1) --top "$(call latest_netlist,hanover_bin)" \
  --partition "$(call latest_netlist,hnb_split)" --partition "$(2)" \
  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --regs rtl/hnb_top_regs.sv

CHAIN_TABLE := doc/scan_chains.rst
MACRO_TABLE := doc/mbist_macros.inc
chain_table_check = $(call table_check,$(call chain_table_run,$(TABLE_DIR)/scan_chains.rst,$(1)),$(TABLE_DIR)/scan_chains.rst,$(2),chain table)
macro_table_check = $(call table_check,$(call macro_table_run,$(TABLE_DIR)/mbist_macros.inc,$(1)),$(TABLE_DIR)/mbist_macros.inc,$(2),macro table)

.PHONY: chain-table check-chain-table check-chain-table-case macro-table check-macro-table check-macro-table-case
chain-table:
	$(call chain_table_run,$(CHAIN_TABLE),$(call chain_list,hnb_slice))

check-chain-table:
	@$(call chain_table_check,$(call chain_list,hnb_slice),$(CHAIN_TABLE)); exit $$status

macro-table:
	$(call macro_table_run,$(MACRO_TABLE),$(call latest_netlist,hnb_slice))

check-macro-table:
	@$(call macro_table_check,$(call latest_netlist,hnb_slice),$(MACRO_TABLE)); exit $$status

# The chain table check must fail twice: on the slice's chain list with chain 3 cut short by one
# flop, which the walk through the netlist refuses, and on the committed page with one chain's
# flop count changed, which the diff shows.
CASE_TABLE_DIR := $(BUILD)/cases/tables
check-chain-table-case:
	@mkdir -p $(CASE_TABLE_DIR); status=0; \
	python3 tests/cases/chain_table/cut_chain.py $(call chain_list,hnb_slice) $(CASE_TABLE_DIR)/scan_chains.txt 3 || exit 1; \
	if ( $(call chain_table_check,$(CASE_TABLE_DIR)/scan_chains.txt,$(CHAIN_TABLE)); exit $$status ) > $(CASE_TABLE_DIR)/cut.log 2>&1; then \
	  echo "MISSED the chain list with chain 3 cut short"; cat $(CASE_TABLE_DIR)/cut.log; status=1; \
	elif ! grep -q '^chain table: hnb_slice chain 3: length' $(CASE_TABLE_DIR)/cut.log; then \
	  echo "BROKEN: the cut chain list failed for another reason"; cat $(CASE_TABLE_DIR)/cut.log; status=1; \
	else \
	  echo "failed as expected: the slice's chain 3 cut short"; grep -E '^(chain table|FAIL)' $(CASE_TABLE_DIR)/cut.log; \
	fi; \
	python3 tests/cases/chain_table/change_count.py $(CHAIN_TABLE) $(CASE_TABLE_DIR)/scan_chains.rst 20 || exit 1; \
	if ( $(call chain_table_check,$(call chain_list,hnb_slice),$(CASE_TABLE_DIR)/scan_chains.rst); exit $$status ) > $(CASE_TABLE_DIR)/page.log 2>&1; then \
	  echo "MISSED the page with chain 20's flop count changed"; cat $(CASE_TABLE_DIR)/page.log; status=1; \
	elif ! grep -q '^FAIL chain table: .* differs from the build' $(CASE_TABLE_DIR)/page.log; then \
	  echo "BROKEN: the changed page failed for another reason"; cat $(CASE_TABLE_DIR)/page.log; status=1; \
	else \
	  echo "failed as expected: chain 20's flop count changed on the page"; grep -E '^[-+] |^FAIL' $(CASE_TABLE_DIR)/page.log; \
	fi; \
	exit $$status

# The macro table check must fail twice: on a copy of the slice's netlist with the data inputs of
# its bist_fail[0] and bist_fail[1] registers swapped, which moves the cache and tail macros of
# lane 0 between fail bits in every slice, and on the committed table with the instances of macros
# 6 and 7 swapped.
check-macro-table-case:
	@mkdir -p $(CASE_TABLE_DIR); status=0; \
	python3 tests/cases/macro_table/swap_fail_bits.py "$(call latest_netlist,hnb_slice)" $(CASE_TABLE_DIR)/hnb_slice.v 0 1 || exit 1; \
	if ( $(call macro_table_check,$(CASE_TABLE_DIR)/hnb_slice.v,$(MACRO_TABLE)); exit $$status ) > $(CASE_TABLE_DIR)/netlist.log 2>&1; then \
	  echo "MISSED the slice netlist with two fail bits swapped"; cat $(CASE_TABLE_DIR)/netlist.log; status=1; \
	elif ! grep -q '^FAIL macro table: .* differs from the build' $(CASE_TABLE_DIR)/netlist.log; then \
	  echo "BROKEN: the swapped netlist failed for another reason"; cat $(CASE_TABLE_DIR)/netlist.log; status=1; \
	else \
	  echo "failed as expected: fail bits 0 and 1 swapped in the slice's netlist"; grep -E '^[-+] |^FAIL' $(CASE_TABLE_DIR)/netlist.log; \
	fi; \
	python3 tests/cases/macro_table/swap_macros.py $(MACRO_TABLE) $(CASE_TABLE_DIR)/mbist_macros.inc 6 7 || exit 1; \
	if ( $(call macro_table_check,$(call latest_netlist,hnb_slice),$(CASE_TABLE_DIR)/mbist_macros.inc); exit $$status ) > $(CASE_TABLE_DIR)/macros.log 2>&1; then \
	  echo "MISSED the table with macros 6 and 7 swapped"; cat $(CASE_TABLE_DIR)/macros.log; status=1; \
	elif ! grep -q '^FAIL macro table: .* differs from the build' $(CASE_TABLE_DIR)/macros.log; then \
	  echo "BROKEN: the swapped table failed for another reason"; cat $(CASE_TABLE_DIR)/macros.log; status=1; \
	else \
	  echo "failed as expected: macros 6 and 7 swapped in the table"; grep -E '^[-+] |^FAIL' $(CASE_TABLE_DIR)/macros.log; \
	fi; \
	exit $$status

# WORST PATHS
# The five worst setup and hold ends of each routed level over its scenes, for the run record.
.PHONY: worst-paths
worst-paths:
	@status=0; for level in $(CHECK_LEVELS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level RESULTS=$(BUILD)/$$level NETLIST=$(BUILD)/$$level/final.v \
	    SDC=constraints/$${level}_func.sdc REPORT=$(BUILD)/$$level/worst_paths.rpt \
	    timeout 900 $(PNR) -exit -no_splash -log $(BUILD)/$$level/logs/worst_paths.log checks/worst_paths.tcl > /dev/null 2>&1 || status=1; \
	  grep -q "^checked $$level worst paths" $(BUILD)/$$level/logs/worst_paths.log || { echo "FAIL $$level: no worst paths"; status=1; }; \
	  cat $(BUILD)/$$level/worst_paths.rpt; \
	done; exit $$status

# CLOCK REPORT
# Insertion delay and skew of every clock at both corners: each level alone on its own SDC, then
# all levels flat as flat timing loads them. Each level's session writes its port registers for
# the flat one, so the levels run first. One session at a time, on two threads.
CLOCK_DIR := $(BUILD)/flat
CLOCK_SCOPES := hnb_split hnb_slice hanover_bin flat
clock_run = SCOPE=$(1) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
  REPORT=$(CLOCK_DIR)/clock_$(1)_$(2).rpt PORT_DIR=$(CLOCK_DIR)/clock_ports \
  timeout 3600 sta -no_splash -exit -threads 2 checks/clock_report.tcl > $(CLOCK_DIR)/clock_$(1)_$(2).log 2>&1

.PHONY: clock-report
clock-report: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
	@mkdir -p $(CLOCK_DIR)/clock_ports; rm -f $(CLOCK_DIR)/clock_*.rpt $(CLOCK_DIR)/clock_ports/*; status=0; \
	for scope in $(CLOCK_SCOPES); do for corner in slow fast; do \
	  $(call clock_run,$${scope},$${corner}) || { echo "FAIL clock report: the $$scope session at $$corner failed"; \
	    tail -3 $(CLOCK_DIR)/clock_$${scope}_$$corner.log; status=1; }; \
	  grep -q "^checked $$scope clock_report $$corner:" $(CLOCK_DIR)/clock_$${scope}_$$corner.rpt 2>/dev/null \
	    || { echo "FAIL clock report: the $$scope session at $$corner did not run to its end"; status=1; }; \
	done; done; \
	cat $(foreach scope,$(CLOCK_SCOPES),$(foreach corner,slow fast,$(CLOCK_DIR)/clock_$(scope)_$(corner).rpt)) \
	  > $(CLOCK_DIR)/clock_report.rpt 2>/dev/null; \
	grep '^clock' $(CLOCK_DIR)/clock_report.rpt; \
	for corner in slow fast; do \
	  grep "^summary $$corner core_clk .* lite_clk " $(CLOCK_DIR)/clock_report.rpt \
	    || { echo "FAIL clock report: no summary line at $$corner"; status=1; }; \
	done; exit $$status

# The flat session must fail, before it loads anything, when no level's port registers are listed.
.PHONY: clock-report-case
clock-report-case:
	@mkdir -p $(BUILD)/clock_case; rm -f $(BUILD)/clock_case/*; \
	if SCOPE=flat CORNER=fast PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) REPORT=$(BUILD)/clock_case/clock.rpt \
	    PORT_DIR=$(BUILD)/clock_case timeout 600 sta -no_splash -exit -threads 2 checks/clock_report.tcl \
	    > $(BUILD)/clock_case/clock.log 2>&1; then \
	  echo "MISSED the flat clock session without port register lists"; exit 1; \
	fi; \
	grep -q 'no port register list' $(BUILD)/clock_case/clock.log \
	  || { echo "BROKEN: the flat clock session failed for another reason"; tail -3 $(BUILD)/clock_case/clock.log; exit 1; }; \
	! grep -qs '^checked' $(BUILD)/clock_case/clock.rpt \
	  || { echo "BROKEN: the failed session wrote its summary"; exit 1; }; \
	echo "failed as expected: the flat clock session without port register lists"; \
	grep 'no port register list' $(BUILD)/clock_case/clock.log

# KEPT M6 TRACKS OVER THE SLICES
# Every top M6 wire over a slice must lie on a track that the slice keeps for the top. The layout
# files are read as they are and not rebuilt, so a missing one fails the check.
m6_tracks_run = python3 checks/m6_tracks.py --def $(1) --slice-lef $(BUILD)/hnb_slice/hnb_slice.lef \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --sizes flow/sizes.tcl

.PHONY: check-m6-tracks check-m6-tracks-case
check-m6-tracks:
	@log=$(BUILD)/hanover_bin/check_m6_tracks.log; \
	$(call m6_tracks_run,$(BUILD)/hanover_bin/final.def) > $$log 2>&1; status=$$?; cat $$log; \
	grep -q '^checked hanover_bin m6_tracks: pass' $$log && [ $$status = 0 ] \
	  || { echo "FAIL hanover_bin: the kept M6 track check did not pass"; exit 1; }

# The check must fail on a copy of the top's DEF with one wire over the east slice moved one
# track up, and on a copy without its NETS section.
check-m6-tracks-case:
	@status=0; moved=$(BUILD)/m6_tracks_moved.def; cut=$(BUILD)/m6_tracks_cut.def; log=$(BUILD)/check_m6_tracks_case.log; \
	python3 tests/cases/m6_tracks/move_wire.py $(BUILD)/hanover_bin/final.def $$moved u_slice1 64 || exit 1; \
	if $(call m6_tracks_run,$$moved) > $$log 2>&1; then echo "MISSED the moved wire over u_slice1"; status=1; \
	elif ! grep -q '^FAIL u_slice1: net .* lies off the kept tracks' $$log; then \
	  echo "BROKEN: no verdict on the moved wire over u_slice1"; tail -3 $$log; status=1; \
	else echo "failed as expected: one wire moved off the kept tracks"; grep '^FAIL' $$log; fi; \
	sed '/^NETS /,$$d' $(BUILD)/hanover_bin/final.def > $$cut; \
	if $(call m6_tracks_run,$$cut) > $$log 2>&1; then echo "MISSED the DEF without nets"; status=1; \
	elif ! grep -q '^checked hanover_bin m6_tracks: FAIL' $$log; then \
	  echo "BROKEN: the check did not run to its end on the DEF without nets"; tail -3 $$log; status=1; \
	else echo "failed as expected: the DEF without nets"; grep '^FAIL' $$log; fi; \
	rm -f $$moved $$cut; exit $$status

# TOP CELLS BY ORIGIN
# The routed top's cells by the step that made them, from its DEF, its netlist and the synthesized
# netlist. Hold pairs carry clock figures once the clock report has written its arrivals.
top_cells_run = python3 checks/top_cells.py --def $(1) --netlist $(BUILD)/hanover_bin/final.v \
  --synth $(BUILD)/hanover_bin/synth.v $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach level,hnb_split hnb_slice,--lef $(BUILD)/$(level)/$(level).lef) \
  $(if $(wildcard $(CLOCK_DIR)/clock_ports/arrivals_fast.txt),--arrivals $(CLOCK_DIR)/clock_ports/arrivals_fast.txt --ports $(CLOCK_DIR)/clock_ports)

# The hold slack through each hold buffer comes from the top timed alone in the functional mode,
# as the router's repair saw it.
hold_slack_run = CORNER=$(1) MODE=func PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) OUT=$(BUILD)/hanover_bin/hold_slack_$(1).txt \
  timeout 1800 sta -no_splash -exit -threads 2 checks/hold_slack.tcl > $(BUILD)/hanover_bin/hold_slack_$(1).log 2>&1

.PHONY: top-cells top-cells-case
top-cells:
	@for corner in fast slow; do \
	  $(call hold_slack_run,$${corner}) && grep -q "^checked hanover_bin hold_slack func $$corner:" $(BUILD)/hanover_bin/hold_slack_$$corner.log \
	    || { echo "FAIL hanover_bin: the hold slack session at $$corner did not run to its end"; \
	         tail -3 $(BUILD)/hanover_bin/hold_slack_$$corner.log; exit 1; }; \
	done; \
	log=$(BUILD)/hanover_bin/top_cells.rpt; \
	$(call top_cells_run,$(BUILD)/hanover_bin/final.def) $(foreach corner,fast slow,--hold-slack $(corner)=$(BUILD)/hanover_bin/hold_slack_$(corner).txt) \
	  > $$log 2>&1; status=$$?; cat $$log; \
	grep -q '^checked hanover_bin top_cells: .* pass$$' $$log && [ $$status = 0 ] \
	  || { echo "FAIL hanover_bin: the top cell breakdown did not run to its end"; exit 1; }

# The breakdown must fail on a copy of the top's DEF with one hold buffer renamed.
top-cells-case:
	@renamed=$(BUILD)/top_cells_renamed.def; log=$(BUILD)/top_cells_case.log; \
	python3 tests/cases/top_cells/rename_cell.py $(BUILD)/hanover_bin/final.def $$renamed || exit 1; \
	if $(call top_cells_run,$$renamed) > $$log 2>&1; then echo "MISSED the renamed hold buffer"; rm -f $$renamed; exit 1; fi; \
	rm -f $$renamed; \
	grep -q '^FAIL: 1 cells match no origin, first stray' $$log \
	  || { echo "BROKEN: no verdict on the renamed hold buffer"; tail -3 $$log; exit 1; }; \
	echo "failed as expected: one hold buffer renamed"; grep '^FAIL' $$log

# LANE SURVIVOR MITERS
# The lane survivors that the equivalence check left undecided, each on a miter of its lane (6, or 1 for the
# tail table survivor) and its mutated copy, proved by the open model checker. An undecided miter fails the
# target. The bad case changes an output and has to end with a difference.
MITER_CASES ?= victim_install clear_slot15 table_write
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
