# Verification and sign-off
#
#   make bench                 lock, design and bench checks on both levels
#   make mutants               error-injection runs of the bench (trig_asap7)
#   make xcheck                four-state simulation: no control output unknown after reset
#   make early LEVEL=...       constraints and taps of the placed level
#   make ci                    everything that CI runs
#   make signoff               every check on both levels (hours); -j2 runs them side by side

SIGNOFF ?= signoff
CI_CORES ?= 7
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

.PHONY: bench mutants xcheck early ci signoff signoff-trig_asap7 signoff-trig_ihp

bench:
	$(SIGNOFF) run signoff/trig_asap7.toml --only lock,design,bench --out build/check/trig_asap7.function
	$(SIGNOFF) run signoff/trig_ihp.toml --only lock,design,bench --out build/check/trig_ihp.function

# The RTL and bench are the same on both levels but for the clock-gate wrapper,
# so mutants run on one level only.
mutants:
	$(SIGNOFF) run signoff/trig_asap7.toml --only mutants --out build/check/trig_asap7.mutants

xcheck:
	bash scripts/xcheck.sh

early: check-level
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(WORK)/placed.odb --out build/check/$(LEVEL).early

ci:
	bash scripts/ci_checks.sh $(CI_CORES)

signoff: signoff-trig_asap7 signoff-trig_ihp

# Each level signs off its timing ECO's database. The project's own checks, the
# hand-off views, their check, the port table and the unit placement table
# follow whatever the verdict.
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)

signoff-trig_asap7 signoff-trig_ihp: signoff-%:
	$(MAKE) --no-print-directory eco LEVEL=$*
	@status=0; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$* || status=1; \
	$(MAKE) --no-print-directory own-checks LEVEL=$* || status=1; \
	$(MAKE) --no-print-directory views LEVEL=$* || status=1; \
	$(MAKE) --no-print-directory port-table LEVEL=$* PORT_TABLE_DOC=build/$*/port_slack.rst \
	  PORT_TABLE_RUN="make signoff, commit $(COMMIT)" || status=1; \
	$(MAKE) --no-print-directory views-check LEVEL=$* || status=1; \
	$(MAKE) --no-print-directory unit-placement LEVEL=$* UNIT_PLACEMENT_DOC=build/$*/unit_placement.rst \
	  UNIT_PLACEMENT_RUN="make signoff, commit $(COMMIT)" || status=1; \
	exit $$status
