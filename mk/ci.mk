# Continuous integration: the README's test command is `make ci`

CI_LEVEL := rxl_demux
CI_DIR := build/$(CI_LEVEL)/rev_a

ci: ci-model ci-bench ci-sim ci-synth ci-place ci-equiv ci-early ci-targets ci-target-faults ci-spares
	@echo "ci: every step passed"

# Reference model and its vector cases
ci-model:
	python3 -m unittest discover -s model -t .
	python3 -m model.cases --out build/ci/cases >/dev/null
	diff -r build/ci/cases tests/cases

# Configuration, lock, testbench, mutants and coverage on the RTL
ci-bench:
	signoff run signoff/rxl_top.toml --only lock,design,bench,mutants,coverage -j 8

# Every bench run in the simulator, with the crossing stability checks that
# the sign-off command's bench leaves out, since they bind inside the design
ci-sim: sim

ci-synth: synth

# Main partition through placement, with the scan chains stitched
ci-place:
	$(MAKE) --no-print-directory place LEVEL=$(CI_LEVEL) REV=a

# The last netlist of that flow against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv-$(CI_LEVEL) EQUIV_NETLIST=rev_a/$(CI_LEVEL).scan.v

# Constraints and taps of every level
ci-early:
	signoff run signoff/rxl_demux.toml --early $(CI_DIR)/4_place.def
	signoff run signoff/rxl_sublink.toml --early build/rxl_sublink/synth/rxl_sublink.v
	signoff run signoff/rxl_top.toml --early build/rxl_top/synth/rxl_top.v

ci-targets:
	$(MAKE) --no-print-directory check-floorplan LEVEL=$(CI_LEVEL) REV=a

# CI places no top, so the channel fault is skipped
ci-target-faults:
	$(MAKE) --no-print-directory target-faults LEVEL=$(CI_LEVEL) REV=a TARGET_FAULTS_SKIP=channel

# The spare cell checks on their sample level and its faults
ci-spares: spare-tests

.PHONY: ci ci-model ci-bench ci-sim ci-synth ci-place ci-equiv ci-early ci-targets ci-target-faults ci-spares
