# ============================================================================
# placed_odb.mk: runs a fault script on the placed database
# ============================================================================

# Read after the Makefile, for its layout_run: make -f Makefile -f THIS
THREADS := 4

.PHONY: damage-placed

damage-placed:
	BAD_ODB=$(abspath $(BASE_RESULTS)/3_place.odb) $(call base_layout_run,$(SCRIPT))
