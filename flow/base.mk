# Release 1.1 as the base of the top's functional ECO. Its sources are those of commit BASE_COMMIT,
# taken from the repository's history, and its stages run with that commit's own Makefile, scripts
# and settings, in a build folder of their own. Before the ECO starts, every stage result of the
# base is compared by content with the hashes recorded for release run 13; a base that differs
# fails the build.
BASE_COMMIT = 098344d
BASE_HASHES = runs/release-13.hashes
# Builds repeat exactly only at a fixed thread count: the base takes that of its record.
BASE_THREADS = 8
BASE = $(BUILD)/base
BASE_BUILD = $(BASE)/build
BASE_LANE = $(BASE_BUILD)/neq_lane
BASE_TOP = $(BASE_BUILD)/neq_top

.PHONY: base base-sources base-check

base: $(STAMPS)/base-verified.sha

base-sources: $(BASE)/sources.txt

# The archive is unpacked once for its commit; a folder from another commit is replaced.
$(BASE)/sources.txt:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || \
	  { echo "base: commit $(BASE_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(BASE)/flow $(BASE)/rtl $(BASE)/constraints $(BASE)/scripts $(BASE)/designs $(BASE)/signoff
	mkdir -p $(BASE)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE)
	git rev-parse $(BASE_COMMIT) > $@

# The base's own make builds both levels to GDS and the lane's views from its final database, as
# release run 13 did stage by stage. It inherits no variable of this make's command line, only a
# dry run's -n.
$(BASE)/built.txt: $(BASE)/sources.txt
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE) --no-print-directory -j1 \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) THREADS=$(BASE_THREADS) LANE_VIEW_STAGE=final \
	  neq_lane-gds neq_lane-views neq_top-gds
	cat $< > $@

# The ECO follows the verdict's content through a stamp, so that a check run again, as after a
# checkout laid anew, does not start the ECO again.
$(eval $(call stamp,base-check,$(BASE_HASHES) scripts/stage_hashes.py))
$(BASE)/verified: $(BASE)/built.txt $(STAMPS)/base-check.sha
	$(PYTHON) scripts/stage_hashes.py $(BASE_BUILD) $(BASE_HASHES) > $(BASE)/compare.txt 2>&1 || \
	  { cat $(BASE)/compare.txt; echo "base: the rebuilt release 1.1 differs from $(BASE_HASHES)"; exit 1; }
	cat $(BASE)/compare.txt
	cp $(BASE)/compare.txt $@

$(STAMPS)/base-verified.sha: $(BASE)/verified
	@mkdir -p $(STAMPS)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

base-check:
	$(PYTHON) scripts/stage_hashes.py $(BASE_BUILD) $(BASE_HASHES)
