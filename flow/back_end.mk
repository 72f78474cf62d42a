# Partition back end

BACK_END := flow/config/back_end.tcl
DESIGN_PART := flow/config/zfb_part.tcl constraints/zfb_part.sdc

.PHONY: cts-part grt-part route-part final-part gds-part

cts-part: place-part
	@$(STAGE) zfb_part cts $(PART)/4_cts.odb -- flow/cts.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/3_place.odb -- $(OPENROAD) flow/cts.tcl

grt-part: cts-part
	@$(STAGE) zfb_part grt $(PART)/5_1_grt.odb -- flow/grt.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/4_cts.odb -- $(OPENROAD) flow/grt.tcl

route-part: grt-part
	@$(STAGE) zfb_part route $(PART)/5_2_route.odb -- flow/drt.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/5_1_grt.odb -- $(OPENROAD) flow/drt.tcl

final-part: route-part
	@$(STAGE) zfb_part final $(PART)/6_final.odb -- flow/finish.tcl $(SESSION) $(BACK_END) $(DESIGN_PART) $(PART)/5_2_route.odb -- $(OPENROAD) flow/finish.tcl

gds-part: final-part
	@$(STAGE) zfb_part gds $(PART)/6_final.gds -- flow/gds.py $(PART)/6_final.def $(PART)/6_final.odb -- env KIT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PYTHON_EXE) flow/gds.py
