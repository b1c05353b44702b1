# HAND-OFF VIEWS
# Each level's views are copied from its final layout into $(HANDOFF_DIR)/<level>/, and each
# view is then read once in a fresh session of the open tools. A session passes only when it
# prints its own pass line, so a crash, a missing file or a time-out fails the view. The top
# reads the partitions' views from the hand-off, so the partitions are collected first.

FINAL_STAGE ?= 11_final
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
	  --stage $(FINAL_STAGE) --modes "$(call handoff_modes,$*)" --signoff $(SIGNOFF_DIR) --out $(HANDOFF_DIR) \
	  $(if $(filter hanover_bin,$*),--partitions "$(PARTITIONS)")); \
	$(call handoff_loads,$*,$(HANDOFF_DIR)); \
	exit $$status

handoff:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  echo "== $$level"; $(MAKE) --no-print-directory handoff-$$level || status=1; \
	done; \
	sessions=0; passed=0; rm -f $(HANDOFF_DIR)/handoff.txt; \
	for log in $(HANDOFF_DIR)/logs/*.log; do \
	  sessions=$$((sessions + 1)); \
	  line=$$(grep -h '^loaded ' $$log | tail -n 1); \
	  echo "$${line:-no result in $$log}" >> $(HANDOFF_DIR)/handoff.txt; \
	  case "$$line" in *": pass;"*) passed=$$((passed + 1));; esac; \
	done; \
	echo "handoff: $$sessions sessions, $$passed passed, $$((sessions - passed)) failed"; \
	[ $$passed = $$sessions ] && exit $$status || exit 1

# BAD INPUTS
# Each case breaks one view of a level in a copy of its hand-off folder, the other views linked
# to the good ones, and passes only when that view's load fails on the fault that was put in.
# The collect case breaks a constraint file in a copy of the build folder. The cases read the
# hand-off that `make handoff` wrote. Links are absolute, since a relative build folder would
# leave them pointing nowhere from inside the case folder. Each case is level:fault:view:file:expected failure, with
# dots for spaces.
HANDOFF_CASE_DIR := $(BUILD)/handoff_case
HANDOFF_CASES := 'hnb_split:constraints_port:mode-func:hnb_split_func.sdc:constraints:.Warning.*not.found' \
  'hnb_split:constraints_delay:mode-func:hnb_split_func.sdc:check_setup:.Warning:.There.is.1.output.port.missing.set_output_delay' \
  'hnb_split:constraints_include:collect:final_func.sdc:not.standalone' \
  'hnb_split:netlist_port:mode-func:hnb_split.v:1.pins.of.the.abstract.are.not.ports.of.the.netlist' \
  'hnb_split:parasitics_net:parasitics:hnb_split.spef:parasitics:.Warning' \
  'hnb_split:parasitics_drop:parasitics:hnb_split.spef:1.drivers.of.loaded.nets.have.no.parasitics' \
  'hnb_split:layout_master:layout:hnb_split.def:hnb_split.def:.*unknown.library.cell' \
  'hnb_split:abstract_pin:layout:hnb_split.lef:1.pins.of.the.layout.missing.from.the.abstract' \
  'hnb_slice:abstract_track:layout:hnb_slice.lef:809.M6.tracks.open.of.2430' \
  'hnb_split:liberty_pin:liberty:hnb_split_slow.lib:.*_cut' \
  'hnb_split:gds_cut:gds:hnb_split.gds:unread' \
  'hnb_split:gds_drop:gds:hnb_split.gds:1.masters.placed.other.than.in.the.DEF' \
  'hnb_split:chains_flop:chains:hnb_split_scan_chains.txt:chain.0:.no.instance' \
  'hnb_split:database_other:database:hnb_split.odb:the.database.holds.hnb_slice'

handoff-case:
	@status=0; for spec in $(HANDOFF_CASES); do \
	  level=$${spec%%:*}; rest=$${spec#*:}; fault=$${rest%%:*}; rest=$${rest#*:}; view=$${rest%%:*}; rest=$${rest#*:}; \
	  file=$${rest%%:*}; expected=$${rest#*:}; \
	  dir=$(HANDOFF_CASE_DIR)/$$fault; rm -rf $$dir; mkdir -p $$dir/$$level $$dir/logs; \
	  ln -s $(abspath $(HANDOFF_DIR))/memories $$dir/memories; \
	  if [ $$view = collect ]; then \
	    mkdir -p $$dir/build/$$level; ln -s $(abspath $(BUILD))/$$level/* $$dir/build/$$level/; rm $$dir/build/$$level/$$file; \
	    source=$(BUILD)/$$level/$$file; target=$$dir/build/$$level/$$file; \
	  else \
	    ln -s $(abspath $(HANDOFF_DIR))/$$level/* $$dir/$$level/; rm $$dir/$$level/$$file; \
	    source=$(HANDOFF_DIR)/$$level/$$file; target=$$dir/$$level/$$file; \
	  fi; \
	  if [ $$fault = database_other ]; then \
	    ln -s $(abspath $(HANDOFF_DIR))/hnb_slice/hnb_slice.odb $$target; \
	  elif ! python3 tests/cases/handoff/break_view.py $$fault $$source $$target; then \
	    echo "BROKEN $$fault: the faulty view was not written"; status=1; continue; \
	  fi; \
	  case $$view in \
	    collect) command="python3 flow/handoff_collect.py --level $$level --build $$dir/build --stage $(FINAL_STAGE) \
	      --modes func --signoff $$dir/signoff --out $$dir/out";; \
	    database) command="$(handoff_db_load)";; \
	    layout) command="openroad -exit -no_splash -threads 2 checks/handoff_layout.tcl";; \
	    gds) command="$(PYTHON_EXE) checks/handoff_gds.py --level $$level --gds $$dir/$$level/$$level.gds --def $$dir/$$level/$$level.def";; \
	    liberty) command="sta -exit -no_splash checks/handoff_liberty.tcl";; \
	    mode-func) command="env MODE=func sta -exit -no_splash checks/handoff_sdc.tcl";; \
	    chains) command="sta -exit -no_splash checks/handoff_chains.tcl";; \
	    parasitics) command="env SPEF=$$level.spef sta -exit -no_splash checks/handoff_spef.tcl";; \
	  esac; \
	  log=$$dir/logs/$$view.log; \
	  if timeout $(HANDOFF_TIMEOUT) env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF=$$dir LEVEL=$$level VIEW=$$view $$command > $$log 2>&1 \
	      || grep -q "^loaded $$level $$view: pass" $$log; then \
	    echo "MISSED $$fault: the $$view load passed"; status=1; \
	  elif ! grep -q "^loaded $$level $$view: FAIL" $$log; then \
	    echo "BROKEN $$fault: the $$view load did not run to its end"; tail -3 $$log; status=1; \
	  elif ! grep -Eq "^FAIL $$level $$view: $$expected" $$log; then \
	    echo "MISSED $$fault: the $$view load failed for another reason"; grep '^FAIL' $$log | head -4; status=1; \
	  else \
	    echo "failed as expected: $$fault on $$level"; grep -E "^FAIL $$level $$view: $$expected" $$log | head -2; \
	  fi; \
	done; exit $$status
