# ============================================================================
# placed_odb.mk: runs a fault script on the placed database
# ============================================================================

# Read after the grade's flow, for its layout_run:
# make -f flow/grade.mk -f THIS GRADE=1000
THREADS := 4

.PHONY: damage-placed

damage-placed:
	BAD_ODB=$(abspath $(RESULTS)/3_place.odb) $(call layout_run,$(SCRIPT))
