# Release 1.2 as the base of the top's functional ECO. Its sources are those of commit BASE_COMMIT,
# taken from the repository's history, and that commit's own make builds it in a build folder of its
# own: it rebuilds release 1.1 from that release's commit, checks it against that release's recorded
# hashes and makes release 1.2's ECO, all with the scripts and settings of their commits. Before
# this ECO starts, every result of release 1.2 is compared by content with the hashes recorded for
# release run 14; a base that differs fails the build.
BASE_COMMIT = 134fb9e
BASE_HASHES = runs/release-14.hashes
BASE_ECO = eco1
# Builds repeat exactly only at a fixed thread count: the base takes that of its record.
BASE_THREADS = 8
BASE = $(BUILD)/base
BASE_BUILD = $(BASE)/build
BASE_TOP = $(BASE_BUILD)/$(BASE_ECO)/neq_top
# release 1.1, whose lane and whose top's stages up to routing both ECOs keep
FIRST_BUILD = $(BASE_BUILD)/base/build
STAGES_TOP = $(FIRST_BUILD)/neq_top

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

# The base's own make builds release 1.2's ECO and, before it, release 1.1 from that release's
# commit, which it takes from this repository's history. It inherits no variable of this make's
# command line, only a dry run's -n.
$(BASE)/built.txt: $(BASE)/sources.txt
	GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	  env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE) --no-print-directory -j1 \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) THREADS=$(BASE_THREADS) $(BASE_ECO)
	cat $< > $@

# The ECO follows the verdict's content through a stamp, so that a check run again, as after a
# checkout laid anew, does not start the ECO again.
$(eval $(call stamp,base-check,$(BASE_HASHES) scripts/stage_hashes.py))
$(BASE)/verified: $(BASE)/built.txt $(STAMPS)/base-check.sha
	$(PYTHON) scripts/stage_hashes.py $(BASE_BUILD)/$(BASE_ECO) $(BASE_HASHES) --eco $(BASE_ECO) > $(BASE)/compare.txt 2>&1 || \
	  { cat $(BASE)/compare.txt; echo "base: the rebuilt release 1.2 differs from $(BASE_HASHES)"; exit 1; }
	cat $(BASE)/compare.txt
	cp $(BASE)/compare.txt $@

$(STAMPS)/base-verified.sha: $(BASE)/verified
	@mkdir -p $(STAMPS)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

base-check:
	$(PYTHON) scripts/stage_hashes.py $(BASE_BUILD)/$(BASE_ECO) $(BASE_HASHES) --eco $(BASE_ECO)
