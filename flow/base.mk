# ============================================================================
# base.mk: layout R12 rebuilt from the release 1.1 commit
# ============================================================================

BASE_COMMIT  := b672318cb8cbbc537a5b6a0106f2f6cc513775fb
BASE_SRC     := build/base/src
BASE_BUILD   := build/base/flow
BASE_RESULTS := $(BASE_BUILD)/orfs/results/asap7/taranto_dsa/base
BASE_MARKER  := $(BASE_SRC)/.commit

.PHONY: base

base: $(BASE_BUILD)/taranto_dsa.gds $(BASE_BUILD)/final.def

# ----------------------------------------------------------------------------
# Source tree of the base commit
# ----------------------------------------------------------------------------

# The tree comes from the history, never from the working tree, and is
# extracted again only when the commit recorded with it differs.
$(BASE_MARKER): FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != $(BASE_COMMIT) ]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} \
	    || { echo "commit $(BASE_COMMIT) is not in the history of this clone"; exit 1; }; \
	  rm -rf $(BASE_SRC); \
	  mkdir -p $(BASE_SRC); \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) || exit 1; \
	  echo $(BASE_COMMIT) > $@; \
	  echo "extracted $(BASE_COMMIT) into $(BASE_SRC)"; \
	fi

# ----------------------------------------------------------------------------
# Layout R12
# ----------------------------------------------------------------------------

# Variables set on this command line would reach the base build through
# MAKEFLAGS and the environment and override its own settings (RTL_FILES,
# for one), so they are held back from it.
base_held = $(strip $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable))))

# The base tree's stages are content-stamped, so its Makefile is called
# every time and does nothing when none of its inputs changed. Its calls
# take a lock, since two configurations laid out side by side would
# otherwise rewrite the same stamps at once.
BASE_LOCK = flock build/base/.lock
$(BASE_BUILD)/taranto_dsa.gds $(BASE_BUILD)/final.def &: $(BASE_MARKER) FORCE
	$(BASE_LOCK) $(if $(base_held),env $(addprefix -u ,$(base_held)) )$(MAKE) --no-print-directory -C $(BASE_SRC) \
	  FLOW_BUILD=$(abspath $(BASE_BUILD)) gds

$(BASE_BUILD)/taranto_dsa.gds $(BASE_BUILD)/final.def: MAKEOVERRIDES :=

# R12's placed database, whose floorplan plan and pin placement both grades
# take, without the rest of R12's layout
$(BASE_BUILD)/place.def: $(BASE_MARKER) FORCE
	$(BASE_LOCK) $(if $(base_held),env $(addprefix -u ,$(base_held)) )$(MAKE) --no-print-directory -C $(BASE_SRC) \
	  FLOW_BUILD=$(abspath $(BASE_BUILD)) place

$(BASE_BUILD)/place.def: MAKEOVERRIDES :=

# ----------------------------------------------------------------------------
# Hand-off views of R12
# ----------------------------------------------------------------------------

# The views of release 1.1, made by that release's own rules, so that the
# views of the patched layout can be compared with them.
.PHONY: base-views

base-views: $(BASE_BUILD)/final.def
	$(BASE_LOCK) $(if $(base_held),env $(addprefix -u ,$(base_held)) )$(MAKE) --no-print-directory -C $(BASE_SRC) \
	  FLOW_BUILD=$(abspath $(BASE_BUILD)) views

base-views: MAKEOVERRIDES :=
