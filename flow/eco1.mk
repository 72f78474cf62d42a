# ECO 1: patched tree, synthesis and patch plan

ECO1 := build/eco1
ECO1_TREE := $(ECO1)/tree
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(sort $(shell find rtl model tb designs tests/cases -type f -not -path '*/__pycache__/*'))
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The tree's top-level sources as TOP_RTL lists them, expanded once the tree is made
ECO1_RTL := $(addprefix $(ECO1_TREE)/rtl/,zfb_top.sv top_*.sv zfb_clock_gate.sv zfb_sync.sv zfb_pkg.sv zfb_part.sv part_*.sv zfb_sram_*.sv)

.PHONY: eco1-tree eco1-synth eco1-plan

eco1-tree:
	@$(STAGE) eco1 tree $(ECO1_TREE) -- flow/eco1/tree.sh $(ECO1_PATCHES) $(ECO1_SOURCES) -- bash flow/eco1/tree.sh $(ECO1_TREE)

# Synthesis runs inside the tree, whose flow/ is the repository's own
eco1-synth: eco1-tree
	@$(STAGE) eco1 synth $(ECO1)/1_synth.v -- flow/synth.tcl $(KIT) flow/config/zfb_top.tcl $(ECO1_RTL) -- \
	  env LEVEL=zfb_top OUT=$(abspath $(ECO1)) bash -c 'cd $(ECO1_TREE) && exec $(YOSYS) flow/synth.tcl'

eco1-plan: eco1-synth final-top
	@$(STAGE) eco1 plan $(ECO1)/plan.json -- flow/eco1/plan.py $(ECO1)/1_synth.v $(TOP)/1_synth.v $(TOP)/6_final.v \
	  $(ABSTRACT)/zfb_part_slow.lib $(ECO1_LIBERTY) -- \
	  python3 flow/eco1/plan.py --old $(TOP)/1_synth.v --new $(ECO1)/1_synth.v --routed $(TOP)/6_final.v \
	  --partition $(ABSTRACT)/zfb_part_slow.lib --liberty $(ECO1_LIBERTY) --out $(ECO1)

# The frozen table and goals that the plan gives
# signoff/zfb_top_eco1.frozen.toml is committed: eco1-frozen writes it from the
# plan, and eco1-frozen-check stops when the committed file differs from it.
ECO1_FROZEN := signoff/zfb_top_eco1.frozen.toml

.PHONY: eco1-frozen eco1-frozen-check

eco1-frozen: eco1-apply
	python3 flow/eco1/frozen.py --plan $(ECO1)/plan.json --apply-log $(ECO1)/apply.log --out $(ECO1_FROZEN)

eco1-frozen-check: eco1-apply
	python3 flow/eco1/frozen.py --check --plan $(ECO1)/plan.json --apply-log $(ECO1)/apply.log --out $(ECO1_FROZEN)
