# Cassowary-ZFB flow

SHELL := /bin/bash
STAGE := flow/stage.sh
YOSYS := yosys -c
OPENROAD := openroad -no_init -exit

KIT := flow/config/kit.tcl
SESSION := flow/session.tcl $(KIT)
PART := build/zfb_part
TOP := build/zfb_top
PART_RTL := rtl/zfb_pkg.sv rtl/zfb_part.sv $(sort $(wildcard rtl/part_*.sv rtl/zfb_sram_*.sv))
TOP_RTL := rtl/zfb_top.sv $(sort $(wildcard rtl/top_*.sv)) rtl/zfb_clock_gate.sv rtl/zfb_sync.sv $(PART_RTL)
ABSTRACT := $(PART)/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/zfb_part.lef $(ABSTRACT)/zfb_part_slow.lib $(ABSTRACT)/zfb_part_fast.lib $(ABSTRACT)/zfb_part_typ.lib

.PHONY: all synth-part scan-part floorplan-part pdn-part gpl-part place-part abstract-part \
        synth-top scan-top floorplan-top pdn-top gpl-top place-top taps-count early-part early-top \
        check-floorplan ci signoff clean

all: place-part place-top

# Partition
synth-part:
	@$(STAGE) zfb_part synth $(PART)/1_synth.v -- flow/synth.tcl $(KIT) flow/config/zfb_part.tcl $(PART_RTL) -- $(YOSYS) flow/synth.tcl

scan-part: synth-part
	@$(STAGE) zfb_part scan $(PART)/2_scan.odb -- flow/scan.tcl $(SESSION) flow/config/zfb_part.tcl $(PART)/1_synth.v -- $(OPENROAD) flow/scan.tcl

floorplan-part: scan-part
	@$(STAGE) zfb_part floorplan $(PART)/2_floorplan.odb -- flow/floorplan_part.tcl $(SESSION) flow/config/zfb_part.tcl $(PART)/2_scan.odb -- $(OPENROAD) flow/floorplan_part.tcl

pdn-part: floorplan-part
	@$(STAGE) zfb_part pdn $(PART)/2_pdn.odb -- flow/pdn_part.tcl $(SESSION) flow/config/zfb_part.tcl $(PART)/2_floorplan.odb -- $(OPENROAD) flow/pdn_part.tcl

gpl-part: pdn-part
	@$(STAGE) zfb_part gpl $(PART)/3_gpl.odb -- flow/gpl.tcl flow/guard.tcl flow/stitch.tcl $(SESSION) flow/config/zfb_part.tcl constraints/zfb_part.sdc $(PART)/2_pdn.odb -- $(OPENROAD) flow/gpl.tcl

place-part: gpl-part
	@$(STAGE) zfb_part place $(PART)/3_place.odb -- flow/place.tcl $(SESSION) flow/config/zfb_part.tcl constraints/zfb_part.sdc $(PART)/3_gpl.odb -- $(OPENROAD) flow/place.tcl

# Write each timing view in a session of its own, so no corner's arcs leak into another.
# The views come from the routed partition, or from the placed one with
# ABSTRACT_FROM=3_place when the top only needs to start.
ABSTRACT_FROM ?= 6_final
ABSTRACT_INPUTS_6_final := $(PART)/6_final.odb $(PART)/6_final.spef
ABSTRACT_INPUTS_3_place := $(PART)/3_place.odb
ABSTRACT_STAGE_6_final := final-part
ABSTRACT_STAGE_3_place := place-part
abstract-part: $(ABSTRACT_STAGE_$(ABSTRACT_FROM))
	@for corner in slow fast typ; do \
	  $(STAGE) zfb_part abstract_$$corner $(ABSTRACT)/zfb_part_$$corner.lib -- flow/abstract.tcl flow/handoff/derates.tcl flow/antenna/pin_figures.tcl $(SESSION) flow/config/zfb_part.tcl constraints/zfb_part.sdc $(ABSTRACT_INPUTS_$(ABSTRACT_FROM)) -- env CORNER=$$corner ABSTRACT_FROM=$(ABSTRACT_FROM) $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

# Partition back end
include flow/back_end.mk

# Top
synth-top:
	@$(STAGE) zfb_top synth $(TOP)/1_synth.v -- flow/synth.tcl $(KIT) flow/config/zfb_top.tcl $(TOP_RTL) -- $(YOSYS) flow/synth.tcl

scan-top: synth-top abstract-part
	@$(STAGE) zfb_top scan $(TOP)/2_scan.odb -- flow/scan.tcl $(SESSION) flow/config/zfb_top.tcl $(TOP)/1_synth.v $(ABSTRACT_VIEWS) -- $(OPENROAD) flow/scan.tcl

floorplan-top: scan-top
	@$(STAGE) zfb_top floorplan $(TOP)/2_floorplan.odb -- flow/floorplan_top.tcl $(SESSION) flow/config/zfb_top.tcl $(ABSTRACT_VIEWS) $(TOP)/2_scan.odb -- $(OPENROAD) flow/floorplan_top.tcl

pdn-top: floorplan-top
	@$(STAGE) zfb_top pdn $(TOP)/2_pdn.odb -- flow/pdn_top.tcl $(SESSION) flow/config/zfb_top.tcl $(ABSTRACT_VIEWS) $(TOP)/2_floorplan.odb -- $(OPENROAD) flow/pdn_top.tcl

gpl-top: pdn-top
	@$(STAGE) zfb_top gpl $(TOP)/3_gpl.odb -- flow/gpl.tcl flow/guard.tcl flow/stitch.tcl $(SESSION) flow/config/zfb_top.tcl $(ABSTRACT_VIEWS) constraints/zfb_top.sdc $(TOP)/2_pdn.odb $(PART)/scan_chains.txt -- $(OPENROAD) flow/gpl.tcl

place-top: gpl-top
	@$(STAGE) zfb_top place $(TOP)/3_place.odb -- flow/place.tcl $(SESSION) flow/config/zfb_top.tcl $(ABSTRACT_VIEWS) constraints/zfb_top.sdc $(TOP)/3_gpl.odb -- $(OPENROAD) flow/place.tcl

# Partition size against taps per branch
taps-count:
	@for taps in 3 4 5; do \
	  $(STAGE) zfb_part/taps$$taps synth $(PART)/taps$$taps/1_synth.v -- flow/synth.tcl $(KIT) flow/config/zfb_part.tcl $(PART_RTL) -- env TAPS=$$taps $(YOSYS) flow/synth.tcl || exit 1; \
	done
	@echo "taps,cells,cells_without_buffers,registers,cell_area_um2,macros,macro_area_um2" > runs/taps.csv
	@for taps in 3 4 5; do \
	  read -r _ cells _ logic _ registers _ area _ macros _ macro_area < $(PART)/taps$$taps/synth_counts.txt; \
	  echo "$$taps,$$cells,$$logic,$$registers,$$area,$$macros,$$macro_area" >> runs/taps.csv; \
	done
	@cat runs/taps.csv

# Constraints against the locked limits before routing
early-part: gpl-part
	signoff run signoff/zfb_part.toml --early $(PART)/3_gpl.odb

early-top: synth-top
	signoff run signoff/zfb_top.toml --early $(TOP)/1_synth.v

# Floorplan and scan targets of the placed partition
# The check reads the legalized placement, because tie cells and port buffers
# added after global placement stand next to the macro pins until then.
check-floorplan: place-part
	DATABASE=$(PART)/3_place.odb CHAINS=$(PART)/scan_chains.txt $(OPENROAD) flow/check_floorplan.tcl

ci:
	bash tests/ci.sh

# Sign-off
# Rebuilds both levels to GDS, and runs the sign-off command on each and the
# project's own gate-level, power and flat timing checks. The partition is
# judged while the top is built, and the own checks run beside the top's run.
signoff:
	bash flow/signoff.sh

# Own checks on the final netlists
include checks/sim.mk
include checks/sta.mk

# Hand-off views of both levels, after make signoff
include flow/handoff.mk

clean:
	rm -rf $(PART) $(TOP)
