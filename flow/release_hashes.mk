# The latest release's synthesized netlists and routed DEFs, which later work
# must rebuild byte for byte. Release 1.1's table stays beside it as its record.

RELEASE := 2.1
RELEASE_HASHES := views/release_$(subst .,_,$(RELEASE))_hashes.txt
RELEASE_HASH_BUILD ?= $(BUILD)
RELEASE_HASH_CHECK = $(PYTHON) checks/release_hashes.py

check-release-hashes:
	@$(RELEASE_HASH_CHECK) check --table $(RELEASE_HASHES) $(RELEASE_HASH_BUILD)

# The table comes from the build folder of a recorded run of the release,
# which RELEASE_RUN and RELEASE_COMMIT name in its header.
release-hashes:
	@test -n "$(RELEASE_RUN)" -a -n "$(RELEASE_COMMIT)" \
	  || { echo "RELEASE_RUN and RELEASE_COMMIT must name the run and commit that built $(RELEASE_HASH_BUILD)"; exit 1; }
	@$(RELEASE_HASH_CHECK) write --release $(RELEASE) --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) $(RELEASE_HASH_BUILD) > $(RELEASE_HASHES).partial \
	  || { rm -f $(RELEASE_HASHES).partial; exit 1; }
	@mv $(RELEASE_HASHES).partial $(RELEASE_HASHES)
	@echo "$(RELEASE_HASHES) from $(RELEASE_HASH_BUILD)"

# The good twin links the build folder's files; the case changes one byte of
# the member's routed DEF in a copy.
RELEASE_HASH_CASE = $(CHECKS_DIR)/release_hashes_fault
check-release-hashes-fault:
	@mkdir -p $(RELEASE_HASH_CASE)
	@$(PYTHON) tests/cases/release_hashes_fault/make_case.py --good $(RELEASE_HASH_BUILD) $(RELEASE_HASH_CASE)/good
	@$(RELEASE_HASH_CHECK) check --table $(RELEASE_HASHES) $(RELEASE_HASH_CASE)/good > $(RELEASE_HASH_CASE)/good.log \
	  || { cat $(RELEASE_HASH_CASE)/good.log; echo "the release hash check rejected the good twin"; exit 1; }
	@tail -1 $(RELEASE_HASH_CASE)/good.log
	@$(PYTHON) tests/cases/release_hashes_fault/make_case.py $(RELEASE_HASH_BUILD) $(RELEASE_HASH_CASE)/changed_byte
	@if $(RELEASE_HASH_CHECK) check --table $(RELEASE_HASHES) $(RELEASE_HASH_CASE)/changed_byte \
	  > $(RELEASE_HASH_CASE)/fault.log 2>&1; then \
	  cat $(RELEASE_HASH_CASE)/fault.log; echo "the release hash check accepted a routed DEF with one byte changed"; exit 1; fi
	@grep "^FAIL fxdm_member/final.def: sha256" $(RELEASE_HASH_CASE)/fault.log
	@tail -1 $(RELEASE_HASH_CASE)/fault.log
	@echo "fault case rejected as it should be"

.PHONY: check-release-hashes release-hashes check-release-hashes-fault
