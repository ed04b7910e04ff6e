# ============================================================================
# Makefile: taranto_dsa from RTL to GDS
# ============================================================================

# Both speed grades and the two derivatives are laid out by flow/grade.mk:
# 'make TARGET' makes the 1.0 GHz grade in build/flow, 'make grade-TARGET'
# the 1.1 GHz grade in build/g1100, 'make compact-TARGET' the compact
# derivative in build/compact, and 'make parity-TARGET' the bank parity
# derivative in build/parity.

include tools/flow.mk
include flow/base.mk

.DEFAULT_GOAL := gds

GRADE_FLOW = $(MAKE) --no-print-directory -f flow/grade.mk

# ----------------------------------------------------------------------------
# Layout and checks of the 1.0 GHz grade
# ----------------------------------------------------------------------------

GRADE_TARGETS = synth floorplan place cts route final gds check picture route-picture path-classes \
  views views-top views-top-bad lef-check release-views signoff-early flow-checks scan-sim \
  equivalence layout-targets clock-report clock-stages clock-trees spare-check clean

.PHONY: $(GRADE_TARGETS) grade compact parity signoff signoff-function

$(GRADE_TARGETS):
	$(GRADE_FLOW) GRADE=1000 $@

# The whole sign-off of the 1.0 GHz grade and the project's own checks, the
# hand-written mutants of the ring node and the sample sequencer among them.
# SIGNOFF_ARGS=--release makes it the release run.
signoff:
	$(GRADE_FLOW) GRADE=1000 signoff
	$(MAKE) --no-print-directory ring-mutants
	$(MAKE) --no-print-directory sequencer-mutants

signoff-function:
	$(GRADE_FLOW) GRADE=1000 signoff-function

# ----------------------------------------------------------------------------
# The 1.1 GHz grade
# ----------------------------------------------------------------------------

grade: grade-gds

grade-%:
	$(GRADE_FLOW) GRADE=1100 $*

# ----------------------------------------------------------------------------
# The compact derivative of the 1.0 GHz grade
# ----------------------------------------------------------------------------

compact: compact-gds

compact-%:
	$(GRADE_FLOW) GRADE=compact $*

# ----------------------------------------------------------------------------
# The bank parity derivative of the 1.0 GHz grade
# ----------------------------------------------------------------------------

parity: parity-gds

parity-%:
	$(GRADE_FLOW) GRADE=parity $*

# ----------------------------------------------------------------------------
# Model, bench and RTL checks
# ----------------------------------------------------------------------------

.PHONY: test lanes four-state ring-mutants sequencer-mutants spare-map

# The model's unit tests and every bench run in the simulator that sign-off
# uses, for the grades' RTL and for the bank parity derivative's. The parity
# bench already holds the 12 runs that sign-off takes, so the reuse run is
# added to it here only.
test:
	python3 -m pytest -q model/test_model.py
	python3 scripts/run_bench.py --build build/bench
	python3 scripts/run_bench.py --design design_parity.json --build build/bench_parity --also +test=reuse
	$(MAKE) --no-print-directory clock-tree-cases

# The clock tree target check on hand-written tables: the good tables pass,
# and the bad ones fail on exactly five clk targets.
CLOCK_TREE_CASES = tests/cases/clock_trees

.PHONY: clock-tree-cases

clock-tree-cases:
	@mkdir -p build/clock_tree_cases
	python3 scripts/clock_trees.py --name good --func $(CLOCK_TREE_CASES)/good_func.tsv \
	  --shift $(CLOCK_TREE_CASES)/good_shift.tsv --targets $(CLOCK_TREE_CASES)/targets.toml \
	  > build/clock_tree_cases/good.txt
	tail -1 build/clock_tree_cases/good.txt
	! python3 scripts/clock_trees.py --name bad --func $(CLOCK_TREE_CASES)/bad_func.tsv \
	  --shift $(CLOCK_TREE_CASES)/bad_shift.tsv --targets $(CLOCK_TREE_CASES)/targets.toml \
	  > build/clock_tree_cases/bad.txt
	tail -1 build/clock_tree_cases/bad.txt | grep -x '1 passed, 5 failed'

# The bench at every supported LANES value, outside sign-off.
lanes:
	python3 scripts/lanes_bench.py

four-state:
	python3 scripts/four_state.py --build build/checks/four_state

# Hand-written mutants of the ring node's packet-dropped logic against the
# ring bench runs
ring-mutants:
	python3 scripts/ring_mutants.py --build build/ring_mutants

# Hand-written mutants of the sample sequencer against every bench run, in
# the grades' RTL and in the bank parity derivative's
SEQUENCER_RUNS = workload random lockstep bounds windows extremes ring ring_drop reset_compute \
  reset_ring passthrough

sequencer-mutants:
	python3 scripts/ring_mutants.py --title "SEQUENCER MUTANTS" --ports \
	  --mutants tests/cases/sequencer_mutants/mutants.toml --build build/sequencer_mutants \
	  --runs $(SEQUENCER_RUNS) reuse
	python3 scripts/ring_mutants.py --title "SEQUENCER MUTANTS" --ports \
	  --mutants tests/cases/sequencer_mutants/mutants.toml --build build/sequencer_mutants_parity \
	  --design design_parity.json --runs $(SEQUENCER_RUNS) parity --also +test=reuse

# LEF and Liberty arcs of the 1.0 GHz grade's views against R12's, which
# release 1.1's own rules make
.PHONY: views-compare

views-compare: views base-views
	python3 scripts/compare_views.py --old $(BASE_BUILD)/views --new build/flow/views

# The spare map of the integration notes, generated from the final layout
spare-map:
	$(GRADE_FLOW) GRADE=1000 final
	python3 scripts/spare_map.py --def build/flow/final.def --plan $(BASE_BUILD)/plan/floorplan.tcl --release 1.4 > doc/spare_map.rst
FORCE:
