# Release run: the base rebuilt and checked against its record, the top's ECO on it, sign-off at
# each level, then the own checks.
SIGNOFF_OUT = $(BUILD)/release
SIGNOFF_CORES = $(THREADS)
CHECK_THREADS = 4
SIGNOFF_CHECKS_ONLY =

# The driver runs under make -n as well and then lists each stage's commands, the sign-off runs
# and the checks in the order of a real run, without running any of them.
.PHONY: signoff
signoff:
	+MAKE='$(MAKE)' ECO_LAYERS='$(ECO_LAYERS)' scripts/signoff_all.sh -o $(SIGNOFF_OUT) --threads $(THREADS) \
	  -j $(SIGNOFF_CORES) --check-threads $(CHECK_THREADS) --lane $(ECO_LANE) --top $(ECO_TOP) \
	  --eco $(ECO_NAME) --base-top $(BASE_TOP) \
	  --stages-top $(STAGES_TOP) \
	  $(if $(SIGNOFF_CHECKS_ONLY),--checks-only) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

# RC correlation: global route against the routed extraction, on the level's databases as they stand
.PHONY: $(foreach level,$(LEVELS),$(level)-rc-correlation)
$(foreach level,$(LEVELS),$(level)-rc-correlation): %-rc-correlation:
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* KIT=$(KIT) openroad -threads 3 -exit -no_init scripts/rc_correlation.tcl
