# ============================================================================
# spare_checks.mk : spare clusters of both levels against the plan
# ============================================================================

SPARES_OPENROAD := openroad -no_init -threads 1 -exit
SPARES_BAD      := tests/cases/spares_bad

.PHONY: check-spares check-spares-fails top-check-spares top-check-spares-fails spares-final

# check_spares LEVEL DATABASE LOG
define check_spares
	@echo "spares: $(1) $(2)"
	@if ! SPARES_LEVEL=$(1) SPARES_DB=$(2) $(SPARES_OPENROAD) scripts/check_spares.tcl > $(3) 2>&1; then \
	    grep -E '^(PASS|FAIL)' $(3); tail -5 $(3); echo "spares: $(1) failed, see $(3)"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(3)
endef

# check_spares_fails LEVEL DATABASE CLUSTER WORK: a missing cluster, an
# untied input and an unclocked flip-flop must each fail with their own line.
define check_spares_fails
	@mkdir -p $(4)
	@for bad in missing untied unclocked; do \
	    SPARES_DB=$(2) BAD_CASE=$$bad BAD_CLUSTER=$(3) BAD_OUT=$(4)/$$bad.odb \
	        $(SPARES_OPENROAD) $(SPARES_BAD)/make_bad.tcl > $(4)/$$bad.make.log 2>&1 || \
	        { tail -5 $(4)/$$bad.make.log; echo "spares: bad case $$bad not made"; exit 1; }; \
	    if SPARES_LEVEL=$(1) SPARES_DB=$(4)/$$bad.odb $(SPARES_OPENROAD) scripts/check_spares.tcl > $(4)/$$bad.log 2>&1; then \
	        echo "spares: the check passed the $$bad case of the $(1)"; exit 1; \
	    fi; \
	done
	@grep -q '^FAIL clusters: .*cluster $(3) missing' $(4)/missing.log
	@grep -q '^FAIL tied: .*spare_$(3)_nand2_0/A untied' $(4)/untied.log
	@grep -q '^FAIL clocks: .*spare_$(3)_flop_0/CLK reaches' $(4)/unclocked.log
	@grep -h '^FAIL' $(4)/missing.log $(4)/untied.log $(4)/unclocked.log
	@echo "spares: $(1) failed on a missing cluster, an untied input and an unclocked flip-flop, as it must"
endef

check-spares: build/tile/3_place.odb
	$(call check_spares,tile,build/tile/3_place.odb,build/tile/spares.log)

check-spares-fails: build/tile/3_place.odb
	$(call check_spares_fails,tile,build/tile/3_place.odb,data_1_3,build/tile/spares_bad)

top-check-spares: build/top/5_place.odb
	$(call check_spares,top,build/top/5_place.odb,build/top/spares.log)

top-check-spares-fails: build/top/5_place.odb
	$(call check_spares_fails,top,build/top/5_place.odb,registers,build/top/spares_bad)

# Own check of make signoff: the spares as routed and signed off
spares-final: build/tile/final.odb build/top/final.odb
	$(call check_spares,tile,build/tile/final.odb,build/tile/spares_final.log)
	$(call check_spares,top,build/top/final.odb,build/top/spares_final.log)
