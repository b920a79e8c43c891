# Hand-off views of each level and revision, for chip integration: routed database, GDS,
# LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each
# mode. Nothing here is committed.
handoff_root = $(ROOT)/build/handoff

handoff_files = $(1).odb $(1).gds $(1).lef $(1).v $(1)_func.sdc $(1)_shift.sdc $(1)_slow.lib $(1)_typical.lib \
                $(1)_fast.lib $(1)_slow.spef $(1)_typical.spef $(1)_fast.spef

# Each set is written anew only when its key changes: the routed database, GDS, constraints,
# the hand-off script, the Liberty files named and the flow's configuration. The list of
# checksums, written last, marks a complete set.
# $(1) level, $(2) revision, $(3) flow command, $(4) routed database, $(5) GDS, $(6) constraints,
# $(7) extra Liberty files at the typical corner, $(8) configuration and partition views that
# the flow reads, $(9) targets that make the layout
define handoff_views
$(call stage_key,$(handoff_root)/$(1)_$(2).sha256,$(4) $(5) $(6) $(7) $(8) $(ROOT)/flow/scripts/handoff.tcl)
$(handoff_root)/$(1)_$(2).sha256:
	rm -f $$@ && rm -rf $(handoff_root)/$(1)_$(2) && mkdir -p $(handoff_root)/$(1)_$(2)
	cp $(strip $(4)) $(handoff_root)/$(1)_$(2)/$(1).odb
	cp $(strip $(5)) $(handoff_root)/$(1)_$(2)/$(1).gds
	for step in slow:func slow:shift typical:func fast:func; do \
	  corner=$$$${step%%:*}; mode=$$$${step##*:}; \
	  HANDOFF_CORNER=$$$$corner HANDOFF_MODE=$$$$mode HANDOFF_NAME=$(1) HANDOFF_DIR=$(handoff_root)/$(1)_$(2) \
	    HANDOFF_DB=$(strip $(4)) HANDOFF_SDC=$(strip $(6)) HANDOFF_TYPICAL_LIBS="$(strip $(7))" $(3) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/handoff.tcl" > $(handoff_root)/$(1)_$(2)/$$$$corner.$$$$mode.log 2>&1 \
	    || { tail -20 $(handoff_root)/$(1)_$(2)/$$$$corner.$$$$mode.log; exit 1; }; \
	done
	cd $(handoff_root)/$(1)_$(2) && for view in $(call handoff_files,$(1)); do \
	  test -s $$$$view || { echo "$(1) $(2): no $$$$view"; exit 1; }; done
	ls -l $(handoff_root)/$(1)_$(2)
	cd $(handoff_root) && sha256sum $(addprefix $(1)_$(2)/,$(call handoff_files,$(1))) > $$@.new && mv $$@.new $$@

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(9) $(handoff_root)/$(1)_$(2).sha256
endef

.PHONY: handoff
handoff: handoff-lfe_stage-a0 handoff-lfe_top-a0 handoff-lfe_stage-b0 handoff-lfe_top-b0 \
         handoff-lfe_stage-hs handoff-lfe_top-hs handoff-lfe_stage-c0 handoff-lfe_top-c0 handoff-lfe_top-c1 \
         handoff-lfe_stage-c2 handoff-lfe_top-c2

$(eval $(call handoff_views,lfe_stage,a0,$$(lfe_stage_flow),$(lfe_stage_results)/6_final.odb,$(lfe_stage_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_stage.sdc,,$(lfe_stage_1_synth),lfe_stage-views))

$(eval $(call handoff_views,lfe_top,a0,$$(lfe_top_flow),$(lfe_top_results)/6_final.odb,$(lfe_top_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_top.sdc,$(lfe_stage_views)/lfe_stage_typical.lib,$(lfe_top_1_synth) $$$$(STAGE_LIB) $$$$(STAGE_FAST_LIB),\
  lfe_top-final))

# B0 views come from the ECO databases and B0's constraints; the top's from the partition's B0 views
$(eval $(call handoff_views,lfe_stage,b0,$$(lfe_stage_b0_flow),$(lfe_stage_b0_results)/6_final.odb,\
  $(lfe_stage_b0_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_b0.sdc,,$(lfe_stage_1_synth),lfe_stage-b0))

$(eval $(call handoff_views,lfe_top,b0,$$(lfe_top_b0_flow),$(lfe_top_b0_results)/6_final.odb,$(lfe_top_b0_results)/6_final.gds,\
  $(ROOT)/constraints/lfe_top_b0.sdc,$(lfe_stage_b0_views)/lfe_stage_typical.lib,$(lfe_top_1_synth) $(lfe_stage_b0_view_files),\
  lfe_top-b0))

# HS views come from the HS layouts and constraints; the top's from its closing ECO
$(eval $(call handoff_views,lfe_stage,hs,$$(lfe_stage_hs_flow),$(lfe_stage_hs_results)/6_final.odb,\
  $(lfe_stage_hs_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_hs.sdc,,$(lfe_stage_hs_1_synth),lfe_stage_hs-views))

$(eval $(call handoff_views,lfe_top,hs,$$(lfe_top_hs_eco_flow),$(lfe_top_hs_eco_results)/6_final.odb,\
  $(lfe_top_hs_eco_results)/6_final.gds,$(ROOT)/constraints/lfe_top_hs.sdc,$(lfe_stage_hs_views)/lfe_stage_typical.lib,\
  $(lfe_top_hs_1_synth) $(lfe_top_hs_stage_views),lfe_stage_hs-views lfe_top_hs-final lfe_top_hs-eco))

# C0 views come from the C0 layouts and constraints; the top's on the partition's C0 views.
# C1's set is defined in tools/flow_c1.mk and C2's sets in tools/flow_c2.mk, which are read
# after this file.
$(eval $(call handoff_views,lfe_stage,c0,$$(lfe_stage_c0_flow),$(lfe_stage_c0_results)/6_final.odb,\
  $(lfe_stage_c0_results)/6_final.gds,$(ROOT)/constraints/lfe_stage_c0.sdc,,$(lfe_stage_c0_1_synth),lfe_stage_c0-views))

$(eval $(call handoff_views,lfe_top,c0,$$(lfe_top_c0_eco_flow),$(lfe_top_c0_eco_results)/6_final.odb,\
  $(lfe_top_c0_eco_results)/6_final.gds,$(ROOT)/constraints/lfe_top_c0.sdc,$(lfe_stage_c0_views)/lfe_stage_typical.lib,\
  $(lfe_top_c0_1_synth) $(lfe_top_c0_stage_views),lfe_stage_c0-views lfe_top_c0-final lfe_top_c0-eco))

