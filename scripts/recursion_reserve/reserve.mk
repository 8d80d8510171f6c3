# ==========================================================================
# reserve.mk  Recursion setup reserve target
# ==========================================================================

RESERVE_ODB  ?= $(WORK)/results/asap7/depth_completion/closure/6_final.odb
RESERVE_SPEF ?= $(RESERVE_ODB:.odb=.spef)

.PHONY: recursion-reserve
recursion-reserve:
	python3 scripts/recursion_reserve/recursion_reserve.py $(RESERVE_ODB) $(WORK)/recursion_reserve \
	    --spef $(RESERVE_SPEF)
