# Flat timing and workload power

STA := sta -no_init -no_splash -threads 1 -exit
STA_OUT := build/sta

# Final views of both levels
STA_TOP_NETLIST ?= build/zfb_top/6_final.v
STA_TOP_SPEF ?= build/zfb_top/6_final.spef
STA_PART_NETLIST ?= build/zfb_part/6_final.v
STA_PART_SPEF ?= build/zfb_part/6_final.spef
STA_PART_LIB ?= build/zfb_part/abstract/zfb_part_%s.lib
STA_UNANNOTATED ?= 10
STA_VIEWS := $(STA_TOP_NETLIST) $(STA_TOP_SPEF) $(STA_PART_NETLIST) $(STA_PART_SPEF)
STA_ENV = TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(STA_TOP_SPEF) PART_NETLIST=$(STA_PART_NETLIST) \
  PART_SPEF=$(STA_PART_SPEF) PART_LIB=$(STA_PART_LIB) UNANNOTATED_LIMIT=$(STA_UNANNOTATED)
STA_SCRIPTS := checks/sta/design.tcl flow/config/kit.tcl constraints/zfb_top.sdc

# Gate-level activity of the three workloads
STA_VCD_WORKLOAD ?= build/sim/vectors/workload.vcd
STA_VCD_ONE_WINDOW ?= build/sim/vectors/one_window.vcd
STA_VCD_IDLE ?= build/sim/vectors/idle.vcd
STA_VCD_SCOPE ?= vectors_top/bench/dut
STA_MIN_ANNOTATED ?= 0.95

.PHONY: flat-timing power-workloads

# One sta session for each view, mode and corner
STA_SESSIONS := $(foreach view,flat abstract,$(foreach mode,func shift mbist,$(foreach corner,slow fast,$(view)_$(mode)_$(corner))))

flat-timing: $(STA_SESSIONS:%=$(STA_OUT)/flat/%/summary.csv)
	tclsh checks/sta/compare.tcl $(STA_OUT)/flat

$(STA_OUT)/flat/%/summary.csv: checks/sta/flat_timing.tcl $(STA_SCRIPTS) $(STA_VIEWS) $(wildcard build/zfb_part/abstract/zfb_part_*.lib)
	@mkdir -p $(@D)
	@echo "flat-timing: $* running, log in $(@D).log"
	@env VIEW=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) OUT=$(@D) \
	  $(STA_ENV) $(STA) checks/sta/flat_timing.tcl > $(@D).log 2>&1 || { tail -n 5 $(@D).log; echo "flat-timing: $* FAILED"; exit 1; }
	@grep '^flat: ' $(@D).log | tail -n 8

# Three sessions at the typical corner, then the ratios against the targets
# The printed figures are kept in power.out, which checks/sta/power_report.py reads.
power-workloads:
	@mkdir -p $(STA_OUT)/power
	env $(STA_ENV) OUT=$(STA_OUT)/power SCOPE=$(STA_VCD_SCOPE) MIN_ANNOTATED=$(STA_MIN_ANNOTATED) \
	  WORKLOADS="workload=$(STA_VCD_WORKLOAD) one_window=$(STA_VCD_ONE_WINDOW) idle=$(STA_VCD_IDLE)" \
	  STA="$(STA)" tclsh checks/sta/power.tcl | tee $(STA_OUT)/power/power.out; test $${PIPESTATUS[0]} -eq 0

# Fault cases, each a bad input that its check must refuse
.PHONY: flat-timing-fault power-workloads-fault

# The partition's SPEF cut after 5,000 nets leaves the rest of each instance without parasitics
flat-timing-fault:
	@mkdir -p $(STA_OUT)/faults
	awk '/^\*D_NET/ { nets++ } nets <= 5000 { print }' $(STA_PART_SPEF) > $(STA_OUT)/faults/part_cut.spef
	env VIEW=flat MODE=func CORNER=slow OUT=$(STA_OUT)/faults/flat_func_slow $(STA_ENV) PART_SPEF=$(STA_OUT)/faults/part_cut.spef \
	  $(STA) checks/sta/flat_timing.tcl > $(STA_OUT)/faults/flat_func_slow.log 2>&1; test $$? -ne 0
	tail -n 2 $(STA_OUT)/faults/flat_func_slow.log
	grep -q "loaded nets without full parasitics, more than" $(STA_OUT)/faults/flat_func_slow.log
	@echo "flat-timing-fault: the cut SPEF is refused"

# Refused inputs: a full-load dump whose log puts the full load elsewhere, the one-window
# activity read under a scope that the VCD does not have, a dump cut inside its header, and
# a missing dump
power-workloads-fault:
	@mkdir -p $(STA_OUT)/faults
	ln -sf $(abspath $(STA_VCD_WORKLOAD)) $(STA_OUT)/faults/workload.vcd
	printf 'FIGURE load_from_ns 1000\nFIGURE load_to_ns 18000\n' > $(STA_OUT)/faults/workload.log
	head -c 100000 $(STA_VCD_ONE_WINDOW) > $(STA_OUT)/faults/header_only.vcd
	env $(STA_ENV) OUT=$(STA_OUT)/faults/power SCOPE=$(STA_VCD_SCOPE)/missing MIN_ANNOTATED=$(STA_MIN_ANNOTATED) \
	  WORKLOADS="workload=$(STA_OUT)/faults/workload.vcd one_window=$(STA_VCD_ONE_WINDOW) \
	  cut=$(STA_OUT)/faults/header_only.vcd idle=$(STA_OUT)/faults/missing.vcd" \
	  STA="$(STA)" tclsh checks/sta/power.tcl | tee $(STA_OUT)/faults/power.out; test $${PIPESTATUS[0]} -ne 0
	grep -q "^power: workload dump covers .* not the full load from 1000 to 18000 ns" $(STA_OUT)/faults/power.out
	grep -q "power: one_window annotates only" $(STA_OUT)/faults/power.out
	grep -q "^power: cut activity file is unreadable: no time stamp" $(STA_OUT)/faults/power.out
	grep -q "^power: idle has no activity file" $(STA_OUT)/faults/power.out
	@echo "power-workloads-fault: the misplaced full load, the unmatched scope, the dump without a window and the missing activity file are refused"

# Setup and hold where a top scan chain changes clock, in shift, one session a corner
# The routed top is timed with sign-off's extraction of each corner.
SHIFT_DATABASE ?= build/zfb_top/6_final.odb
SHIFT_PARASITICS ?= build/signoff/zfb_top/parasitics
SHIFT_SDC ?= constraints/zfb_top.sdc
SHIFT_OUT ?= $(STA_OUT)/shift_crossings

.PHONY: shift-crossings

shift-crossings:
	@mkdir -p $(SHIFT_OUT)
	@failed=""; for corner in slow fast; do \
	  echo "shift-crossings: $$corner running, log in $(SHIFT_OUT)/$$corner.log"; \
	  env CORNER=$$corner DATABASE=$(SHIFT_DATABASE) PARASITICS=$(SHIFT_PARASITICS) SDC=$(SHIFT_SDC) PART_LIB=$(STA_PART_LIB) \
	    OUT=$(SHIFT_OUT)/$$corner $(OPENROAD) checks/sta/shift_crossings.tcl > $(SHIFT_OUT)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep '^shift: \|^design: \|^Error' $(SHIFT_OUT)/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "shift-crossings: FAILED at$$failed"; exit 1; fi; \
	echo "shift-crossings: every clock change in the chains meets setup and hold at slow and fast"
