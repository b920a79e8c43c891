FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr

PNR_CORES ?= 6
PNR_CPUS  ?= $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 6-11; else echo 0-$$((n - 1)); fi)
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# laypnr and openroad each read only their own databases, so layouts leave laypnr as DEF
PNR_RUN = taskset -c $(PNR_CPUS) $(PNR_EXE) -no_init -threads $(PNR_CORES) -exit
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -threads $(PNR_CORES) -exit

# scripts that each stage reads, beyond those that the flow tracks itself
lfe_stage_netlist = build/lfe_stage/synth/synth.v
lfe_stage_1_synth = $(ROOT)/flow/lfe_stage/config.mk
lfe_stage_2_1_floorplan = $(ROOT)/flow/scripts/clock_gates.tcl $(ROOT)/flow/scripts/pins.tcl \
                          $(ROOT)/flow/scripts/scan_swap.tcl
lfe_stage_2_2_floorplan_macro = $(ROOT)/flow/scripts/blockages.tcl
lfe_stage_3_3_place_gp = $(ROOT)/flow/scripts/scan_stitch.tcl
lfe_stage_3_5_place_dp = $(ROOT)/flow/scripts/place_checks.tcl
lfe_stage_restarts = 1_synth 2_1_floorplan 2_2_floorplan_macro 3_3_place_gp 3_5_place_dp

# $(1) level
define pnr_level
$(1)_pnr     = $(ROOT)/build/$(1)/pnr
$(1)_results = $$($(1)_pnr)/results/asap7/$(1)/base
$(1)_logs    = $$($(1)_pnr)/logs/asap7/$(1)/base
$(1)_flow    = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_pnr) \
               OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
               -o $$($(1)_results)/1_2_yosys.v -o $$($(1)_results)/1_2_yosys.sdc

# The flow runs with both files marked old (make -o), so that it never synthesizes. A netlist
# or constraint that differs from the last one therefore removes the first database itself.
$$($(1)_results)/1_2_yosys.v: $$($(1)_netlist) pnr-always
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { cp $$< $$@; rm -f $$(@D)/1_synth.odb; }

$$($(1)_results)/1_2_yosys.sdc: $(ROOT)/constraints/$(1).sdc pnr-always
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { cp $$< $$@; rm -f $$(@D)/1_synth.odb; }

$(foreach stage,$($(1)_restarts),$(call pnr_restart,$(1),$(stage)))

.PHONY: $(1)-place $(1)-placed $(1)-report $(1)-image
$(1)-place: $$($(1)_results)/1_2_yosys.v $$($(1)_results)/1_2_yosys.sdc \
            $(foreach stage,$($(1)_restarts),$$($(1)_pnr)/stamps/$(stage))
	$$($(1)_flow) place

# views of the placed design, and the flow's own complaints about the constraints
$(1)-placed: $(1)-place
	cd $$($(1)_results) && DESIGN=$(1) $(PNR_RUN) $(ROOT)/flow/scripts/write_views.tcl \
	  > $$($(1)_logs)/3_6_views.log 2>&1 || (tail -20 $$($(1)_logs)/3_6_views.log; false)
	@grep -h -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$($(1)_logs)/1_synth.log \
	  $$($(1)_logs)/2_*.log $$($(1)_logs)/3_[1-5]_*.log; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): a constraint matches nothing"; exit 1; \
	elif [ $$$$status -ne 1 ]; then echo "$(1): the flow's logs cannot be read"; exit 1; fi
	ln -sf $$($(1)_results)/placed.def $(ROOT)/build/$(1)/placed.def
	ln -sf $$($(1)_results)/placed.v $(ROOT)/build/$(1)/placed.v

# figures for the run record, in a session that saves nothing
$(1)-report:
	$$($(1)_flow) command OR_ARGS="-exit $(ROOT)/flow/scripts/report_place.tcl" > $$($(1)_logs)/3_7_report.log 2>&1
	grep -E '^(worst slack|tns|core|cells|utilization|slvt)|overflow' $$($(1)_logs)/3_7_report.log

$(1)-image:
	cd $$($(1)_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="$$($(1)_lefs)" \
	  IMAGE=$(ROOT)/build/$(1)/placed.png $(OPENROAD_RUN) $(ROOT)/flow/scripts/image.tcl
	convert $(ROOT)/build/$(1)/placed.png -colors 16 $(ROOT)/build/$(1)/placed.png
endef

# $(1) level, $(2) stage. The flow keeps a database after each stage and does not track the
# hooks, so a changed script removes the database of the first stage that reads it.
define pnr_restart
$$($(1)_pnr)/stamps/$(2): $$($(1)_$(2))
	rm -f $$($(1)_results)/$(2).odb
	mkdir -p $$(@D)
	touch $$@

endef

.PHONY: pnr-always
pnr-always:

$(eval $(call pnr_level,lfe_stage))

# floorplan and scan targets of the partition, and a damaged copy that the check must fail
.PHONY: lfe_stage-check lfe_stage-check-bad lfe_stage-ci
lfe_stage-check:
	cd $(lfe_stage_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONFIG=$(ROOT)/flow/lfe_stage/config.mk \
	  $(OPENROAD_RUN) $(ROOT)/flow/check_floorplan.tcl

# the check must fail on its own findings, not on a crash
lfe_stage-check-bad:
	cd $(lfe_stage_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONFIG=$(ROOT)/flow/lfe_stage/config.mk \
	  DAMAGE=$(ROOT)/tests/cases/lfe_stage_floorplan_bad.tcl $(OPENROAD_RUN) $(ROOT)/flow/check_floorplan.tcl \
	  > $(lfe_stage_logs)/check_bad.log 2>&1; status=$$?; grep '^floorplan check' $(lfe_stage_logs)/check_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^floorplan check: [0-9]* faults' $(lfe_stage_logs)/check_bad.log; then \
	    echo "lfe_stage: the floorplan check failed the damaged layout, as it must"; \
	  else echo "lfe_stage: the floorplan check did not find the damage"; false; fi

lfe_stage-ci: lfe_stage-placed
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk lfe_stage-check lfe_stage-check-bad
