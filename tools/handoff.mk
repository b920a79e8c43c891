# Hand-off views of each level and revision, for chip integration: routed database, GDS,
# LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each
# mode. Nothing here is committed.
handoff_root = $(ROOT)/build/handoff

# $(1) level, $(2) revision, $(3) flow command, $(4) routed database, $(5) GDS, $(6) constraints,
# $(7) extra Liberty files at the typical corner
define handoff_views
	rm -rf $(handoff_root)/$(1)_$(2) && mkdir -p $(handoff_root)/$(1)_$(2)
	cp $(4) $(handoff_root)/$(1)_$(2)/$(1).odb
	cp $(5) $(handoff_root)/$(1)_$(2)/$(1).gds
	for step in slow:func slow:shift typical:func fast:func; do \
	  corner=$${step%%:*}; mode=$${step##*:}; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_NAME=$(1) HANDOFF_DIR=$(handoff_root)/$(1)_$(2) \
	    HANDOFF_DB=$(4) HANDOFF_SDC=$(6) HANDOFF_TYPICAL_LIBS="$(7)" $(3) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/handoff.tcl" > $(handoff_root)/$(1)_$(2)/$$corner.$$mode.log 2>&1 \
	    || { tail -20 $(handoff_root)/$(1)_$(2)/$$corner.$$mode.log; exit 1; }; \
	done
	cd $(handoff_root)/$(1)_$(2) && for view in $(1).odb $(1).gds $(1).lef $(1).v $(1)_func.sdc $(1)_shift.sdc \
	  $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_slow.spef $(1)_typical.spef $(1)_fast.spef; do \
	  test -s $$view || { echo "$(1) $(2): no $$view"; exit 1; }; done
	ls -l $(handoff_root)/$(1)_$(2)
endef

.PHONY: handoff handoff-lfe_stage-a0 handoff-lfe_top-a0 handoff-lfe_stage-b0 handoff-lfe_top-b0 \
        handoff-lfe_stage-hs handoff-lfe_top-hs handoff-lfe_stage-c0 handoff-lfe_top-c0 handoff-lfe_top-c1
handoff: handoff-lfe_stage-a0 handoff-lfe_top-a0 handoff-lfe_stage-b0 handoff-lfe_top-b0 \
         handoff-lfe_stage-hs handoff-lfe_top-hs handoff-lfe_stage-c0 handoff-lfe_top-c0 handoff-lfe_top-c1

handoff-lfe_stage-a0: lfe_stage-views
	$(call handoff_views,lfe_stage,a0,$(lfe_stage_flow),$(lfe_stage_results)/6_final.odb,$(lfe_stage_results)/6_final.gds,$(ROOT)/constraints/lfe_stage.sdc,)

handoff-lfe_top-a0: lfe_top-final
	$(call handoff_views,lfe_top,a0,$(lfe_top_flow),$(lfe_top_results)/6_final.odb,$(lfe_top_results)/6_final.gds,$(ROOT)/constraints/lfe_top.sdc,$(lfe_stage_views)/lfe_stage_typical.lib)

# B0 views come from the ECO databases and B0's constraints; the top's from the partition's B0 views
handoff-lfe_stage-b0: lfe_stage-b0
	$(call handoff_views,lfe_stage,b0,$(lfe_stage_b0_flow),$(lfe_stage_b0_results)/6_final.odb,$(lfe_stage_b0_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_b0.sdc,)

handoff-lfe_top-b0: lfe_top-b0
	$(call handoff_views,lfe_top,b0,$(lfe_top_b0_flow),$(lfe_top_b0_results)/6_final.odb,$(lfe_top_b0_results)/6_final.gds,$(ROOT)/constraints/lfe_top_b0.sdc,$(lfe_stage_b0_views)/lfe_stage_typical.lib)

# HS views come from the HS layouts and constraints; the top's from its closing ECO
handoff-lfe_stage-hs: lfe_stage_hs-views
	$(call handoff_views,lfe_stage,hs,$(lfe_stage_hs_flow),$(lfe_stage_hs_results)/6_final.odb,$(lfe_stage_hs_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_hs.sdc,)

handoff-lfe_top-hs: lfe_stage_hs-views lfe_top_hs-final lfe_top_hs-eco
	$(call handoff_views,lfe_top,hs,$(lfe_top_hs_eco_flow),$(lfe_top_hs_eco_results)/6_final.odb,$(lfe_top_hs_eco_results)/6_final.gds,$(ROOT)/constraints/lfe_top_hs.sdc,$(lfe_stage_hs_views)/lfe_stage_typical.lib)

# C0 views come from the C0 layouts and constraints; the top's on the partition's C0 views
handoff-lfe_stage-c0: lfe_stage_c0-views
	$(call handoff_views,lfe_stage,c0,$(lfe_stage_c0_flow),$(lfe_stage_c0_results)/6_final.odb,$(lfe_stage_c0_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_c0.sdc,)

handoff-lfe_top-c0: lfe_stage_c0-views lfe_top_c0-final lfe_top_c0-eco
	$(call handoff_views,lfe_top,c0,$(lfe_top_c0_eco_flow),$(lfe_top_c0_eco_results)/6_final.odb,$(lfe_top_c0_eco_results)/6_final.gds,$(ROOT)/constraints/lfe_top_c0.sdc,$(lfe_stage_c0_views)/lfe_stage_typical.lib)

# C1's top views come from its metal-only ECO, on the partition's C0 views, which C1 shares
handoff-lfe_top-c1: lfe_stage_c0-views lfe_top_c1-eco
	$(call handoff_views,lfe_top,c1,$(c1_eco_flow),$(c1_eco_results)/6_final.odb,$(c1_eco_results)/6_final.gds,$(ROOT)/constraints/lfe_top_c1.sdc,$(lfe_stage_c0_views)/lfe_stage_typical.lib)
