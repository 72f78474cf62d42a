# Partition back end

BACK_END := flow/config/back_end.tcl
DESIGN_PART := flow/config/zfb_part.tcl constraints/zfb_part.sdc

.PHONY: cts-part grt-part route-part final-part gds-part

cts-part: place-part
	@$(STAGE) zfb_part cts $(PART)/4_cts.odb -- flow/cts.tcl flow/guard.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/3_place.odb -- $(OPENROAD) flow/cts.tcl

grt-part: cts-part
	@$(STAGE) zfb_part grt $(PART)/5_1_grt.odb -- flow/grt.tcl flow/guard.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/4_cts.odb -- $(OPENROAD) flow/grt.tcl

route-part: grt-part
	@$(STAGE) zfb_part route $(PART)/5_2_route.odb -- flow/drt.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/5_1_grt.odb -- $(OPENROAD) flow/drt.tcl

final-part: route-part
	@$(STAGE) zfb_part final $(PART)/6_final.odb -- flow/finish.tcl flow/guard.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/5_2_route.odb -- $(OPENROAD) flow/finish.tcl

gds-part: final-part
	@$(STAGE) zfb_part gds $(PART)/6_final.gds -- flow/gds.py $(PART)/6_final.def $(PART)/6_final.odb -- env KIT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PYTHON_EXE) flow/gds.py

# Top back end
DESIGN_TOP := flow/config/zfb_top.tcl flow/config/rc_top.tcl constraints/zfb_top.sdc $(ABSTRACT_VIEWS)
PART_HANDOFF := $(PART)/6_final.gds

.PHONY: cts-top grt-top route-top eco-top eco2-top eco3-top skew-top antenna-top final-top taps-top gds-top rc-top

cts-top: place-top
	@$(STAGE) zfb_top cts $(TOP)/4_cts.odb -- flow/cts_top.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(ABSTRACT)/insertion_slow.txt $(TOP)/3_place.odb -- $(OPENROAD) flow/cts_top.tcl

grt-top: cts-top
	@$(STAGE) zfb_top grt $(TOP)/5_1_grt.odb -- flow/grt.tcl flow/guard.tcl flow/grt_top.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/4_cts.odb -- $(OPENROAD) flow/grt.tcl

route-top: grt-top
	@$(STAGE) zfb_top route $(TOP)/5_2_route.odb -- flow/drt.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_1_grt.odb -- $(OPENROAD) flow/drt.tcl

# Each round also links the routed partition into a flat top, to find the
# flat port budgets' reference (flow/eco.tcl)
FLAT_REFERENCE := flow/flat_reference.tcl checks/sta/design.tcl $(PART)/6_final.v $(PART)/6_final.spef

eco-top: route-top final-part
	@$(STAGE) zfb_top eco $(TOP)/5_3_eco.odb -- flow/eco.tcl flow/guard.tcl flow/extract.tcl $(FLAT_REFERENCE) $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_2_route.odb -- $(OPENROAD) flow/eco.tcl

# The second round times the first round's wires extracted (flow/eco.tcl, Rounds)
eco2-top: eco-top
	@$(STAGE) zfb_top eco2 $(TOP)/5_4_eco.odb -- flow/eco.tcl flow/guard.tcl flow/extract.tcl $(FLAT_REFERENCE) $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_3_eco.odb -- env ECO_SOURCE=5_3_eco ECO_NAME=5_4_eco ECO_TAG=eco2 $(OPENROAD) flow/eco.tcl

# The third times the buffers that the second round added on its wires extracted
eco3-top: eco2-top
	@$(STAGE) zfb_top eco3 $(TOP)/5_4_eco3.odb -- flow/eco.tcl flow/guard.tcl flow/extract.tcl $(FLAT_REFERENCE) $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_4_eco.odb -- env ECO_SOURCE=5_4_eco ECO_NAME=5_4_eco3 ECO_TAG=eco3 $(OPENROAD) flow/eco.tcl

# A leaf buffer of its own for each port register clocked far ahead of the rest
skew-top: eco3-top
	@$(STAGE) zfb_top skew $(TOP)/5_4_skew.odb -- flow/port_skew.tcl flow/extract.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_4_eco3.odb -- env SKEW_SOURCE=5_4_eco3 SKEW_NAME=5_4_skew $(OPENROAD) flow/port_skew.tcl

# Antennas that the rounds' diodes left, by a larger gate
antenna-top: skew-top
	@$(STAGE) zfb_top antenna $(TOP)/5_5_antenna.odb -- flow/antenna_fix.tcl flow/guard.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_4_skew.odb -- env FIX_SOURCE=5_4_skew FIX_NAME=5_5_antenna $(OPENROAD) flow/antenna_fix.tcl

final-top: antenna-top
	@$(STAGE) zfb_top final $(TOP)/6_final.odb -- flow/finish.tcl flow/guard.tcl $(SESSION) $(BACK_END) $(DESIGN_TOP) $(TOP)/5_5_antenna.odb -- env FINAL_SOURCE=5_5_antenna $(OPENROAD) flow/finish.tcl

taps-top: final-top
	@$(STAGE) zfb_top taps $(TOP)/power_sources.toml -- flow/taps.tcl $(SESSION) flow/config/zfb_top.tcl $(TOP)/6_final.odb -- $(OPENROAD) flow/taps.tcl

gds-top: final-top gds-part
	@$(STAGE) zfb_top gds $(TOP)/6_final.gds -- flow/gds.py $(TOP)/6_final.def $(TOP)/6_final.odb $(ABSTRACT)/zfb_part.lef $(PART_HANDOFF) -- env DESIGN=zfb_top BLOCK_LEFS=$(abspath $(ABSTRACT)/zfb_part.lef) BLOCK_GDS=$(abspath $(PART_HANDOFF)) KIT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PYTHON_EXE) flow/gds.py

# Fit the top's wire capacitance per layer to its extraction
# A calibration, run by hand on a routed, extracted top: it rewrites
# flow/config/rc_top.tcl, which the top's stages from the clock tree on read.
RC_RUN ?= unnamed
rc-top: final-top
	LEVEL=zfb_top OUT=$(TOP) RC_CSV=$(TOP)/rc_nets.csv $(OPENROAD) flow/rc_dump.tcl > $(TOP)/rc_dump.log 2>&1
	python3 flow/rc_fit.py $(TOP)/rc_nets.csv $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl flow/config/rc_top.tcl $(RC_RUN)

# Layout pictures for the documents
.PHONY: pictures
pictures: gds-part gds-top
	$(PYTHON_EXE) flow/picture.py $(PART)/6_final.gds doc/images/zfb_part.png
	$(PYTHON_EXE) flow/picture.py $(TOP)/6_final.gds doc/images/zfb_top.png

# IR drop maps for the documents, from both levels' sign-off runs
IR_RUN ?= unnamed
.PHONY: ir-maps
ir-maps:
	python3 flow/ir_map.py build/signoff/zfb_part zfb_part $(IR_RUN)
	python3 flow/ir_map.py build/signoff/zfb_top zfb_top $(IR_RUN) --config signoff/zfb_top.common.toml

# Antenna guards of any database, as the final stage checks them
# make check-guards DATABASE=build/zfb_part/2_pdn.odb REPORT=build/guards.txt
.PHONY: check-guards
check-guards:
	DATABASE=$(DATABASE) REPORT=$(REPORT) $(OPENROAD) flow/check_guards.tcl
