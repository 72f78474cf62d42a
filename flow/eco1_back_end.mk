# ECO 1 back end

ECO1 ?= build/eco1
ECO1_PLAN ?= $(ECO1)/plan.json
DESIGN_ECO1 := $(SESSION) $(BACK_END) $(DESIGN_TOP)

# Run every stage as the top, with its outputs in build/eco1
# flow/config/back_end.tcl asks the router for 8 threads, and the limit pins
# every stage's thread count at the same 8, so that a stage repeats exactly.
ECO1_RUN := env LEVEL=zfb_top OMP_THREAD_LIMIT=8

.PHONY: eco1-apply eco1-eco eco1-eco2 eco1-fix eco1-antenna eco1-final eco1-gds

# Patch, scan, place and route on the released top
eco1-apply: eco1-plan
	@$(STAGE) eco1 apply $(ECO1)/5_1_apply.odb -- flow/eco1/apply.tcl $(DESIGN_ECO1) $(ECO1_PLAN) $(TOP)/6_final.odb $(TOP)/scan_chains.txt $(PART)/scan_chains.txt -- \
	  $(ECO1_RUN) ECO1_PLAN=$(ECO1_PLAN) $(OPENROAD) flow/eco1/apply.tcl

# Two rounds of timing repair on the extracted wires, as on the released top
eco1-eco: eco1-apply
	@$(STAGE) eco1 eco $(ECO1)/5_2_eco.odb -- flow/eco.tcl flow/extract.tcl $(DESIGN_ECO1) $(ECO1)/5_1_apply.odb $(ECO1)/held.txt -- \
	  $(ECO1_RUN) ECO_HOLD=$(ECO1)/held.txt ECO_SOURCE=5_1_apply ECO_NAME=5_2_eco ECO_TAG=eco $(OPENROAD) flow/eco.tcl

eco1-eco2: eco1-eco
	@$(STAGE) eco1 eco2 $(ECO1)/5_3_eco.odb -- flow/eco.tcl flow/extract.tcl $(DESIGN_ECO1) $(ECO1)/5_2_eco.odb $(ECO1)/held.txt -- \
	  $(ECO1_RUN) ECO_HOLD=$(ECO1)/held.txt ECO_SOURCE=5_2_eco ECO_NAME=5_3_eco ECO_TAG=eco2 $(OPENROAD) flow/eco.tcl

# Buffer the long wires from held drivers to the ECO's cells on paths that miss setup
eco1-fix: eco1-eco2
	@$(STAGE) eco1 fix $(ECO1)/5_3_fix.odb -- flow/eco1/fix.tcl flow/extract.tcl $(DESIGN_ECO1) $(ECO1)/5_3_eco.odb $(ECO1)/held.txt -- \
	  $(ECO1_RUN) ECO_HOLD=$(ECO1)/held.txt FIX_SOURCE=5_3_eco FIX_NAME=5_3_fix $(OPENROAD) flow/eco1/fix.tcl

eco1-antenna: eco1-fix
	@$(STAGE) eco1 antenna $(ECO1)/5_4_antenna.odb -- flow/antenna_fix.tcl $(DESIGN_ECO1) $(ECO1)/5_3_fix.odb $(ECO1)/held.txt -- \
	  $(ECO1_RUN) ECO_HOLD=$(ECO1)/held.txt FIX_SOURCE=5_3_fix FIX_NAME=5_4_antenna $(OPENROAD) flow/antenna_fix.tcl

eco1-final: eco1-antenna
	@$(STAGE) eco1 final $(ECO1)/6_final.odb -- flow/finish.tcl $(DESIGN_ECO1) $(ECO1)/5_4_antenna.odb -- \
	  $(ECO1_RUN) FINAL_SOURCE=5_4_antenna $(OPENROAD) flow/finish.tcl

eco1-gds: eco1-final gds-part
	@$(STAGE) eco1 gds $(ECO1)/6_final.gds -- flow/gds.py $(ECO1)/6_final.def $(ECO1)/6_final.odb $(ABSTRACT)/zfb_part.lef $(PART_HANDOFF) -- \
	  env DESIGN=zfb_top BLOCK_LEFS=$(abspath $(ABSTRACT)/zfb_part.lef) BLOCK_GDS=$(abspath $(PART_HANDOFF)) KIT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PYTHON_EXE) flow/gds.py

# Pictures of the ECO'd top: its layout, and where the ECO added and removed cells
.PHONY: eco1-pictures
eco1-pictures: eco1-gds
	$(PYTHON_EXE) flow/picture.py $(ECO1)/6_final.gds doc/images/zfb_top_eco1.png
	$(PYTHON_EXE) flow/eco1/change_map.py $(TOP)/6_final.def $(ECO1)/6_final.def $(ABSTRACT)/zfb_part.lef doc/images/zfb_top_eco1_changes.png

# The ECO stages' stops, each run once on a good and once on a bad input, on
# the released top (flow/eco1/stops_test.tcl). The time limit fails a stop
# that hangs, as apply's loop stop did before its tree walk listed each net once.
.PHONY: eco1-stops
eco1-stops: final-top
	STOPS_DB=$(TOP)/6_final.odb timeout 900 $(OPENROAD) flow/eco1/stops_test.tcl
