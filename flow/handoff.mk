# Hand-off views

HANDOFF_RUN ?=
HANDOFF_PART ?= $(PART)
HANDOFF_TOP ?= $(TOP)
HANDOFF_SIGNOFF_PART ?= build/signoff/zfb_part
HANDOFF_SIGNOFF_TOP ?= build/signoff/zfb_top
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 3
HANDOFF_UNANNOTATED ?= 10
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typ fast
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C

HANDOFF_PART_VIEWS := $(HANDOFF_OUT)/zfb_part
HANDOFF_TOP_VIEWS := $(HANDOFF_OUT)/zfb_top
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_PART_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_PART_VIEWS)/zfb_part_%.lib)
HANDOFF_PART_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_PART_VIEWS)/zfb_part_%.spef)
HANDOFF_TOP_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_VIEWS)/zfb_top_%.spef)
HANDOFF_COPIES := \
  $(HANDOFF_PART_VIEWS)/zfb_part.gds=$(HANDOFF_PART)/6_final.gds \
  $(HANDOFF_PART_VIEWS)/zfb_part.lef=$(HANDOFF_PART)/abstract/zfb_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/zfb_part_$(corner).lib=$(HANDOFF_PART)/abstract/zfb_part_$(corner).lib) \
  $(HANDOFF_PART_VIEWS)/zfb_part.v=$(HANDOFF_PART)/6_final.v \
  $(HANDOFF_TOP_VIEWS)/zfb_top.gds=$(HANDOFF_TOP)/6_final.gds \
  $(HANDOFF_TOP_VIEWS)/zfb_top.v=$(HANDOFF_TOP)/6_final.v
HANDOFF_EXTRACTIONS := \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/zfb_part_$(corner).spef=$(HANDOFF_SIGNOFF_PART)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/zfb_top_$(corner).spef=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)
HANDOFF_MADE := $(foreach copy,$(HANDOFF_COPIES) $(HANDOFF_EXTRACTIONS),$(firstword $(subst =, ,$(copy)))=cp=$(lastword $(subst =, ,$(copy)))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART_VIEWS)/zfb_part_$(mode).sdc=flow/handoff/sdc.tcl=$(HANDOFF_PART)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_VIEWS)/zfb_top_$(mode).sdc=flow/handoff/sdc.tcl=$(HANDOFF_TOP)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/zfb_top_$(corner).lib=flow/handoff/model.tcl=$(HANDOFF_TOP)) \
  $(HANDOFF_TOP_VIEWS)/zfb_top.lef=flow/handoff/lef.tcl=$(HANDOFF_TOP)
HANDOFF_VIEWS := $(foreach made,$(HANDOFF_MADE),$(firstword $(subst =, ,$(made))))
HANDOFF_CHECKS := $(foreach level,zfb_part zfb_top,$(HANDOFF_LOGS)/$(level)_gds.pass $(HANDOFF_LOGS)/$(level)_route.pass \
  $(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(level)_%.pass)) $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/zfb_top_model_%.pass)
HANDOFF_ENV = env LEVEL=$(1) OUT=$(HANDOFF_LOGS)/$(1) RUN=$(HANDOFF_RUN) PART_VIEWS=$(HANDOFF_PART_VIEWS) VIEWS=$(HANDOFF_OUT)/$(1)

.PHONY: handoff handoff-fault

# Write every view afresh, read each back, then list them
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, for example make handoff HANDOFF_RUN=top-22"; exit 1; }
	@case "$(HANDOFF_OUT)" in *..*|*' '*) ;; build/?*) exit 0;; esac; echo "handoff: HANDOFF_OUT must be a folder under build/"; exit 1
	rm -rf $(HANDOFF_OUT)
	@start=$$SECONDS; \
	  $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_OUT)/MANIFEST.csv || exit 1; \
	  echo "handoff: $(HANDOFF_OUT) written and read back in $$((SECONDS - start)) s"

# Copies of the signed-off files
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))))))

# Copies of the sign-off extraction of each corner
# Sign-off extracts its own copy of the final database, so that copy must be
# the database handed off.
define handoff_extraction
$(1): $(2) $(3)/layout/final.odb $(4)/6_final.odb
	@mkdir -p $$(@D)
	@cmp -s $(3)/layout/final.odb $(4)/6_final.odb || { echo "handoff: $(3) signed off another database than $(4)/6_final.odb"; exit 1; }
	cp $$< $$@
endef
$(foreach copy,$(filter $(HANDOFF_PART_VIEWS)/%,$(HANDOFF_EXTRACTIONS)),$(eval $(call handoff_extraction,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))),$(HANDOFF_SIGNOFF_PART),$(HANDOFF_PART))))
$(foreach copy,$(filter $(HANDOFF_TOP_VIEWS)/%,$(HANDOFF_EXTRACTIONS)),$(eval $(call handoff_extraction,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_TOP))))

# Constraints of each mode with every value resolved
$(HANDOFF_PART_VIEWS)/zfb_part_%.sdc: flow/handoff/sdc.tcl $(SESSION) constraints/zfb_part.sdc $(HANDOFF_PART)/6_final.odb $(HANDOFF_PART_SPEFS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)/zfb_part
	@echo "handoff: zfb_part $* constraints, log in $(HANDOFF_LOGS)/zfb_part/sdc_$*.out"
	@$(call HANDOFF_ENV,zfb_part) MODE=$* SOURCE=$(HANDOFF_PART) SDC=$@ RECORD=$(HANDOFF_LOGS)/zfb_part/slack_$*.txt \
	  $(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/zfb_part/sdc_$*.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/zfb_part/sdc_$*.out; exit 1; }
	@grep '^sdc: .* off by\|^sdc: .* setup' $(HANDOFF_LOGS)/zfb_part/sdc_$*.out

$(HANDOFF_TOP_VIEWS)/zfb_top_%.sdc: flow/handoff/sdc.tcl $(SESSION) constraints/zfb_top.sdc $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_PART_LIBS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)/zfb_top
	@echo "handoff: zfb_top $* constraints, log in $(HANDOFF_LOGS)/zfb_top/sdc_$*.out"
	@$(call HANDOFF_ENV,zfb_top) MODE=$* SOURCE=$(HANDOFF_TOP) SDC=$@ RECORD=$(HANDOFF_LOGS)/zfb_top/slack_$*.txt \
	  $(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/zfb_top/sdc_$*.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/zfb_top/sdc_$*.out; exit 1; }
	@grep '^sdc: .* off by\|^sdc: .* setup' $(HANDOFF_LOGS)/zfb_top/sdc_$*.out

# Top timing model, one session for each corner
# The session adds the derates, which write_timing_model leaves out, to the
# input arcs, writes the output pins without capacitance, and keeps the model
# as written (model_CORNER_raw.lib) and the derate differences
# (model_CORNER_derates.csv) in the logs.
$(HANDOFF_TOP_VIEWS)/zfb_top_%.lib: flow/handoff/model.tcl flow/handoff/derates.tcl $(SESSION) $(HANDOFF_TOP_VIEWS)/zfb_top_func.sdc $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP_VIEWS)/zfb_top_%.spef $(HANDOFF_PART_LIBS)
	@echo "handoff: zfb_top $* model, log in $(HANDOFF_LOGS)/zfb_top/model_$*.out"
	@$(call HANDOFF_ENV,zfb_top) CORNER=$* SOURCE=$(HANDOFF_TOP) SDC=$(HANDOFF_TOP_VIEWS)/zfb_top_func.sdc SPEF=$(HANDOFF_TOP_VIEWS)/zfb_top_$*.spef LIB=$@ \
	  $(OPENROAD) flow/handoff/model.tcl > $(HANDOFF_LOGS)/zfb_top/model_$*.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/zfb_top/model_$*.out; exit 1; }
	@grep '^model: derates added' $(HANDOFF_LOGS)/zfb_top/model_$*.out

# Top timing model against the block's own timing, one session for each corner
HANDOFF_MODEL_CHECK = env CORNER=$(1) MODEL=$(2) NETLIST=$(HANDOFF_TOP_VIEWS)/zfb_top.v SDC=$(HANDOFF_LOGS)/zfb_top/model_$(1).sdc \
  RECORD=$(HANDOFF_LOGS)/zfb_top/model_$(1)_derates.csv OUT=$(3) $(STA) flow/handoff/model_check.tcl
$(HANDOFF_LOGS)/zfb_top_model_%.pass: flow/handoff/model_check.tcl $(HANDOFF_TOP_VIEWS)/zfb_top_%.lib $(HANDOFF_TOP_VIEWS)/zfb_top.v
	@echo "handoff: zfb_top $* model check, log in $(HANDOFF_LOGS)/zfb_top_model_$*.out"
	@$(call HANDOFF_MODEL_CHECK,$*,$(HANDOFF_TOP_VIEWS)/zfb_top_$*.lib,$(HANDOFF_LOGS)/zfb_top/model_check_$*) \
	  > $(HANDOFF_LOGS)/zfb_top_model_$*.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/zfb_top_model_$*.out; exit 1; }
	@grep '^model-check: ' $(HANDOFF_LOGS)/zfb_top_model_$*.out
	@touch $@

# Top abstract
$(HANDOFF_TOP_VIEWS)/zfb_top.lef: flow/handoff/lef.tcl flow/antenna/pin_figures.tcl $(SESSION) $(HANDOFF_TOP)/6_final.odb $(ABSTRACT)/zfb_part.lef
	@mkdir -p $(@D) $(HANDOFF_LOGS)/zfb_top
	@echo "handoff: zfb_top abstract, log in $(HANDOFF_LOGS)/zfb_top/lef.out"
	@$(call HANDOFF_ENV,zfb_top) SOURCE=$(HANDOFF_TOP) LEF=$@ \
	  $(OPENROAD) flow/handoff/lef.tcl > $(HANDOFF_LOGS)/zfb_top/lef.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/zfb_top/lef.out; exit 1; }
	@grep '^lef: .*windows' $(HANDOFF_LOGS)/zfb_top/lef.out

# Read-back of each level in each mode, in a session without the sign-off helpers
HANDOFF_LEVEL_VIEWS = $(filter $(HANDOFF_OUT)/$(1)/%,$(HANDOFF_VIEWS))
HANDOFF_READ_BACK = env LEVEL=$(1) MODE=$(2) VIEWS=$(3) PART_VIEWS=$(HANDOFF_PART_VIEWS) OUT=$(4) RECORD=$(5) \
  UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED) $(OPENROAD) flow/handoff/read_back.tcl

define handoff_read_back
$(HANDOFF_LOGS)/$(1)_%.pass: flow/handoff/read_back.tcl checks/sta/design.tcl $(call HANDOFF_LEVEL_VIEWS,$(1)) $(if $(filter zfb_top,$(1)),$(HANDOFF_PART_VIEWS)/zfb_part.lef $(HANDOFF_PART_LIBS))
	@echo "handoff: $(1) $$* read-back, log in $(HANDOFF_LOGS)/$(1)_read_back_$$*.out"
	@$$(call HANDOFF_READ_BACK,$(1),$$*,$(HANDOFF_OUT)/$(1),$(HANDOFF_LOGS)/$(1)/read_back_$$*,$(HANDOFF_LOGS)/$(1)/slack_$$*.txt) \
	  > $(HANDOFF_LOGS)/$(1)_read_back_$$*.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/$(1)_read_back_$$*.out; exit 1; }
	@grep '^read-back: \|^design: ' $(HANDOFF_LOGS)/$(1)_read_back_$$*.out
	@touch $$@

$(HANDOFF_LOGS)/$(1)_route.pass: flow/handoff/route.tcl $(HANDOFF_OUT)/$(1)/$(1).lef
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) pin access trial, log in $(HANDOFF_LOGS)/$(1)_route.out"
	@env LEVEL=$(1) LEF=$(HANDOFF_OUT)/$(1)/$(1).lef OUT=$(HANDOFF_LOGS)/$(1)/route $(OPENROAD) flow/handoff/route.tcl \
	  > $(HANDOFF_LOGS)/$(1)_route.out 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/$(1)_route.out; exit 1; }
	@grep '^route: ' $(HANDOFF_LOGS)/$(1)_route.out
	@touch $$@

$(HANDOFF_LOGS)/$(1)_gds.pass: flow/handoff/read_gds.py $(call HANDOFF_LEVEL_VIEWS,$(1))
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) layout read-back"
	@$(PYTHON_EXE) flow/handoff/read_gds.py $(1) $(HANDOFF_OUT)/$(1) | tee $(HANDOFF_LOGS)/$(1)_gds.out; test $$$${PIPESTATUS[0]} -eq 0
	@touch $$@
endef
$(eval $(call handoff_read_back,zfb_part))
$(eval $(call handoff_read_back,zfb_top))

# Manifest of the checked views
$(HANDOFF_OUT)/MANIFEST.csv: flow/handoff/manifest.py $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@python3 flow/handoff/manifest.py $@ $(HANDOFF_RUN) $(HANDOFF_MADE)

# Fault cases, each one damaged partition input that a check must refuse
HANDOFF_FAULTS := $(HANDOFF_OUT)/faults
HANDOFF_FAULT_VIEWS = rm -rf $(HANDOFF_FAULTS)/$(1) && mkdir -p $(HANDOFF_FAULTS)/$(1)/zfb_part && \
  ln -s $(abspath $(HANDOFF_PART_VIEWS))/* $(HANDOFF_FAULTS)/$(1)/zfb_part/ && rm $(HANDOFF_FAULTS)/$(1)/zfb_part/$(2)
HANDOFF_FAULT_READ_BACK = $(call HANDOFF_READ_BACK,zfb_part,func,$(HANDOFF_FAULTS)/$(1)/zfb_part,$(HANDOFF_FAULTS)/$(1)/logs,$(HANDOFF_LOGS)/zfb_part/slack_func.txt) \
  > $(HANDOFF_FAULTS)/$(1).out 2>&1; test $$? -ne 0

handoff-fault: $(call HANDOFF_LEVEL_VIEWS,zfb_part) $(HANDOFF_TOP_VIEWS)/zfb_top_fast.lib $(HANDOFF_TOP_VIEWS)/zfb_top.v
	@echo "handoff-fault: the layout cut after 1 MB"
	$(call HANDOFF_FAULT_VIEWS,layout,zfb_part.gds)
	head -c 1000000 $(HANDOFF_PART_VIEWS)/zfb_part.gds > $(HANDOFF_FAULTS)/layout/zfb_part/zfb_part.gds
	$(PYTHON_EXE) flow/handoff/read_gds.py zfb_part $(HANDOFF_FAULTS)/layout/zfb_part > $(HANDOFF_FAULTS)/layout.out 2>&1; test $$? -ne 0
	tail -n 1 $(HANDOFF_FAULTS)/layout.out
	grep -q "^read-back: cannot read" $(HANDOFF_FAULTS)/layout.out
	@echo "handoff-fault: the cut layout is refused"

	@echo "handoff-fault: the func constraints with rst_n misspelt as rst_x"
	$(call HANDOFF_FAULT_VIEWS,constraints,zfb_part_func.sdc)
	sed 's/get_ports {rst_n}/get_ports {rst_x}/' $(HANDOFF_PART_VIEWS)/zfb_part_func.sdc > $(HANDOFF_FAULTS)/constraints/zfb_part/zfb_part_func.sdc
	grep -q "get_ports {rst_x}" $(HANDOFF_FAULTS)/constraints/zfb_part/zfb_part_func.sdc
	$(call HANDOFF_FAULT_READ_BACK,constraints)
	tail -n 1 $(HANDOFF_FAULTS)/constraints.out
	grep -q "warnings while running 'read_sdc" $(HANDOFF_FAULTS)/constraints.out
	@echo "handoff-fault: the constraints with an unknown port are refused"

	@echo "handoff-fault: the fast model with three times its clock tree delay, as when several corners are loaded"
	$(call HANDOFF_FAULT_VIEWS,model,zfb_part_fast.lib)
	awk '/timing_type/ { tree = /max_clock_tree_path/ } tree && /values\("/ { split($$0, part, "\""); sub(part[2], part[2] * 3) } { print }' \
	  $(HANDOFF_PART_VIEWS)/zfb_part_fast.lib > $(HANDOFF_FAULTS)/model/zfb_part/zfb_part_fast.lib
	! cmp -s $(HANDOFF_PART_VIEWS)/zfb_part_fast.lib $(HANDOFF_FAULTS)/model/zfb_part/zfb_part_fast.lib
	$(call HANDOFF_FAULT_READ_BACK,model)
	tail -n 1 $(HANDOFF_FAULTS)/model.out
	grep -q "at typ is not above" $(HANDOFF_FAULTS)/model.out
	@echo "handoff-fault: the fast model that is slower than the typical one is refused"

	@echo "handoff-fault: an empty fast SPEF"
	$(call HANDOFF_FAULT_VIEWS,parasitics,zfb_part_fast.spef)
	: > $(HANDOFF_FAULTS)/parasitics/zfb_part/zfb_part_fast.spef
	$(call HANDOFF_FAULT_READ_BACK,parasitics)
	tail -n 1 $(HANDOFF_FAULTS)/parasitics.out
	grep -q "cannot read .*zfb_part_fast.spef" $(HANDOFF_FAULTS)/parasitics.out
	@echo "handoff-fault: the empty SPEF is refused"

	@echo "handoff-fault: the slow extraction handed off as the fast one"
	$(call HANDOFF_FAULT_VIEWS,corners,zfb_part_fast.spef)
	ln -s $(abspath $(HANDOFF_PART_VIEWS))/zfb_part_slow.spef $(HANDOFF_FAULTS)/corners/zfb_part/zfb_part_fast.spef
	$(call HANDOFF_FAULT_READ_BACK,corners)
	tail -n 1 $(HANDOFF_FAULTS)/corners.out
	grep -q "the typ SPEF has no more wire capacitance than the fast one" $(HANDOFF_FAULTS)/corners.out
	@echo "handoff-fault: the swapped corner is refused"

	@echo "handoff-fault: the extraction of a folder that signed off another database"
	rm -rf $(HANDOFF_FAULTS)/signoff $(HANDOFF_FAULTS)/signoff_part && mkdir -p $(HANDOFF_FAULTS)/signoff_part/layout
	ln -s $(abspath $(HANDOFF_SIGNOFF_PART))/parasitics $(HANDOFF_FAULTS)/signoff_part/parasitics
	ln -s $(abspath $(HANDOFF_TOP))/6_final.odb $(HANDOFF_FAULTS)/signoff_part/layout/final.odb
	$(MAKE) --no-print-directory HANDOFF_OUT=$(HANDOFF_FAULTS)/signoff HANDOFF_SIGNOFF_PART=$(HANDOFF_FAULTS)/signoff_part \
	  $(HANDOFF_FAULTS)/signoff/zfb_part/zfb_part_slow.spef > $(HANDOFF_FAULTS)/signoff.out 2>&1; test $$? -ne 0
	tail -n 1 $(HANDOFF_FAULTS)/signoff.out
	grep -q "signed off another database" $(HANDOFF_FAULTS)/signoff.out
	@echo "handoff-fault: the extraction of another database is refused"

	@echo "handoff-fault: the abstract with Metal2 obstructed over the pins"
	$(call HANDOFF_FAULT_VIEWS,abstract,zfb_part.lef)
	awk '/^  SIZE/ { width = $$2; height = $$4 } { print } /^  OBS$$/ { print "    LAYER Metal2 ;"; print "     RECT  0 0 " width " " height " ;" }' \
	  $(HANDOFF_PART_VIEWS)/zfb_part.lef > $(HANDOFF_FAULTS)/abstract/zfb_part/zfb_part.lef
	! cmp -s $(HANDOFF_PART_VIEWS)/zfb_part.lef $(HANDOFF_FAULTS)/abstract/zfb_part/zfb_part.lef
	$(call HANDOFF_FAULT_READ_BACK,abstract)
	tail -n 1 $(HANDOFF_FAULTS)/abstract.out
	grep -q "window of pin .* is obstructed" $(HANDOFF_FAULTS)/abstract.out
	@echo "handoff-fault: the obstructed pins are refused"

	@echo "handoff-fault: the abstract with pin clk widened 300 um to the west"
	$(call HANDOFF_FAULT_VIEWS,neighbours,zfb_part.lef)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 -= 300; $$0 = "        " $$0; pin = 0 } { print }' \
	  $(HANDOFF_PART_VIEWS)/zfb_part.lef > $(HANDOFF_FAULTS)/neighbours/zfb_part/zfb_part.lef
	! cmp -s $(HANDOFF_PART_VIEWS)/zfb_part.lef $(HANDOFF_FAULTS)/neighbours/zfb_part/zfb_part.lef
	$(call HANDOFF_FAULT_READ_BACK,neighbours)
	tail -n 1 $(HANDOFF_FAULTS)/neighbours.out
	grep -q "window of pin clk reaches pin" $(HANDOFF_FAULTS)/neighbours.out
	@echo "handoff-fault: the window over other pins is refused"

	@echo "handoff-fault: the abstract without the Metal2 obstruction above the pin strip"
	$(call HANDOFF_FAULT_VIEWS,opening,zfb_part.lef)
	awk '/^  OBS$$/ { obs = 1 } obs && /LAYER Metal2 ;/ { metal2 = 1; print; next } metal2 && $$1 == "RECT" && $$3 != 0 { metal2 = 0; next } { print }' \
	  $(HANDOFF_PART_VIEWS)/zfb_part.lef > $(HANDOFF_FAULTS)/opening/zfb_part/zfb_part.lef
	! cmp -s $(HANDOFF_PART_VIEWS)/zfb_part.lef $(HANDOFF_FAULTS)/opening/zfb_part/zfb_part.lef
	$(call HANDOFF_FAULT_READ_BACK,opening)
	tail -n 1 $(HANDOFF_FAULTS)/opening.out
	grep -q "Metal2 is open outside the pin windows" $(HANDOFF_FAULTS)/opening.out
	@echo "handoff-fault: the open Metal2 is refused"

	@echo "handoff-fault: the abstract with pin clk 3 um inside the block"
	$(call HANDOFF_FAULT_VIEWS,access,zfb_part.lef)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = 3; $$5 = 4; $$0 = "        " $$0; pin = 0 } { print }' \
	  $(HANDOFF_PART_VIEWS)/zfb_part.lef > $(HANDOFF_FAULTS)/access/zfb_part/zfb_part.lef
	! cmp -s $(HANDOFF_PART_VIEWS)/zfb_part.lef $(HANDOFF_FAULTS)/access/zfb_part/zfb_part.lef
	$(call HANDOFF_FAULT_READ_BACK,access)
	tail -n 1 $(HANDOFF_FAULTS)/access.out
	grep -q "pin clk on Metal2 does not touch the edge" $(HANDOFF_FAULTS)/access.out
	env LEVEL=zfb_part LEF=$(HANDOFF_FAULTS)/access/zfb_part/zfb_part.lef OUT=$(HANDOFF_FAULTS)/access/route $(OPENROAD) flow/handoff/route.tcl \
	  > $(HANDOFF_FAULTS)/access_route.out 2>&1; test $$? -ne 0
	tail -n 1 $(HANDOFF_FAULTS)/access_route.out
	grep -q "No access point for u_block/clk" $(HANDOFF_FAULTS)/access_route.out
	@echo "handoff-fault: the buried pin is refused by the read-back and not reached in the pin access trial"

	@echo "handoff-fault: the top's fast model as written, without the derates added to its arcs"
	rm -rf $(HANDOFF_FAULTS)/derates
	$(call HANDOFF_MODEL_CHECK,fast,$(HANDOFF_LOGS)/zfb_top/model_fast_raw.lib,$(HANDOFF_FAULTS)/derates) > $(HANDOFF_FAULTS)/derates.out 2>&1; test $$? -ne 0
	tail -n 1 $(HANDOFF_FAULTS)/derates.out
	grep -q "checks fail: a port's slack off the block's" $(HANDOFF_FAULTS)/derates.out
	@echo "handoff-fault: the model without the derates is refused"

	@echo "handoff-fault: the top's fast model with the clock-to-output rise arc of out_data[126] 0.005 ns late"
	rm -rf $(HANDOFF_FAULTS)/output && mkdir -p $(HANDOFF_FAULTS)/output
	awk '/pin\("out_data\[126\]"\)/ { port = 1 } port && /cell_rise/ { arc = 1 } arc && /values\("/ { split($$0, part, "\""); count = split(part[2], value, ","); \
	  late = ""; for (i = 1; i <= count; i++) late = late (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.005); sub(part[2], late); arc = 0; port = 0 } { print }' \
	  $(HANDOFF_TOP_VIEWS)/zfb_top_fast.lib > $(HANDOFF_FAULTS)/output/zfb_top_fast.lib
	! cmp -s $(HANDOFF_TOP_VIEWS)/zfb_top_fast.lib $(HANDOFF_FAULTS)/output/zfb_top_fast.lib
	$(call HANDOFF_MODEL_CHECK,fast,$(HANDOFF_FAULTS)/output/zfb_top_fast.lib,$(HANDOFF_FAULTS)/output) > $(HANDOFF_FAULTS)/output.out 2>&1; test $$? -ne 0
	tail -n 1 $(HANDOFF_FAULTS)/output.out
	grep -q "out_data\[126\] min slack .* off the block's" $(HANDOFF_FAULTS)/output.out
	@echo "handoff-fault: the model with a late output arc is refused"
	@echo "handoff-fault: all 12 damaged inputs are refused"
