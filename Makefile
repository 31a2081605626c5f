# ============================================================================
# Makefile : implementation flow of chest and chest_partition
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
# Each stage runs at a thread count of its own, fixed here and part of its
# key, so that a clean build gives the released databases again. The top's
# placement gave another database at 10 threads than at 4, so no count is
# taken from the command line. The top's placement stages run at 4, beside
# the partition's routing at 10.
override P_THREADS       := 10
override T_THREADS       := 10
override T_PLACE_THREADS := 4
override T_PLACE_STAGES  := 3_1_global_place.odb 3_3_repair.odb 3_4_detail_place.odb
# Threads of the scripts outside the stages (sign-off checks, views)
THREADS        ?= 4
BUILD          := build/flow
KEY            := flow/stage_key.sh

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL            ?= rtl/chest_pkg.sv $(filter-out rtl/chest_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition is synthesized from its own file list only, so that a change
# in the top's RTL leaves the partition's stage keys as they are.
PARTITION_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/chest_partition.json"))["files"]))')
PARTITION_SDC  ?= constraints/chest_partition_func.sdc
TOP_SDC        ?= constraints/chest_func.sdc

LIB_NLDM       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef
PARTITION_MACROS := fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
TOP_MACROS     := fakeram_256x64 fakeram7_256x32 fakeram7_64x28

# ----------------------------------------------------------------------------
# Settings shared by every stage
# ----------------------------------------------------------------------------

VT_LIST        := LVT RVT SLVT
# The platform's list is replaced here, so it is repeated. DFFHQx4 has no
# scan twin and would stop the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
CLOCK_PERIOD   := 813.8
CORNERS        ?= slow fast
PLACE_DENSITY  ?= 0.60
TOOLS          := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

export PLATFORM_DIR THREADS VT_LIST DONT_USE_CELLS CORNERS PLACE_DENSITY
export FLOW_DIR := $(CURDIR)/flow
# The layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

OPENROAD       = openroad -no_init -no_splash -exit
ORFS           = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/synth.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
                   ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD) \
                   DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth-partition place-partition abstract-partition ci-partition \
        route-partition views-partition synth-top place-top route-top views-top \
        views signoff signoff-partition signoff-top clean-flow eco-src probes FORCE
all: views-partition views-top

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------

# $(call stage,LEVEL,OUTPUT,SCRIPT,INPUT,EXTRA_FILES,ENVIRONMENT)
# A SCRIPT ending in .sh runs as a program, any other in OpenROAD.
# A stage reruns only when the content key of its script, input, extra files
# or settings changes, not when a fresh checkout gives the files new dates.
stage_threads = $(if $(filter chest,$(1)),$(if $(filter $(T_PLACE_STAGES),$(2)),$(T_PLACE_THREADS),$(T_THREADS)),$(P_THREADS))

define stage
$(BUILD)/$(1)/keys/$(2).key: $(4) $(5) FORCE
	@$(KEY) $$@ '$(TOOLS) $(VT_LIST) $(DONT_USE_CELLS) $(CORNERS) $(PLACE_DENSITY) THREADS=$(call stage_threads,$(1),$(2)) $(6)' flow/$(3) flow/setup.tcl $(4) $(5)

$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/keys/$(2).key
	@mkdir -p $(dir $(BUILD)/$(1)/logs/$(2)) $(dir $(BUILD)/$(1)/$(2))
	@echo "== $(1) $(2)"
	@SECONDS=0; env IN=$(4) OUT=$$@.tmp THREADS=$(call stage_threads,$(1),$(2)) $(6) $(if $(filter %.sh,$(3)),flow/$(3),$(OPENROAD) flow/$(3)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "   $(1) $(2): $$$${SECONDS} s"
	@mv $$@.tmp $$@
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

P              := $(BUILD)/chest_partition
P_LEFS         := $(foreach m,$(PARTITION_MACROS),$(LEF_DIR)/$(m).lef)
P_LIBS         := $(foreach m,$(PARTITION_MACROS),$(LIB_NLDM)/$(m).lib)
P_ENV          := SDC=$(CURDIR)/$(PARTITION_SDC) MACRO_LIBS="$(P_LIBS)" MACRO_LEFS="$(P_LEFS)"

$(P)/keys/1_synth.key: $(PARTITION_RTL) $(PARTITION_SDC) flow/synth.mk FORCE
	@$(KEY) $@ "$(TOOLS) $(VT_LIST) $(DONT_USE_CELLS) $(CLOCK_PERIOD) THREADS=$(P_THREADS)" $(PARTITION_RTL) $(PARTITION_SDC) flow/synth.mk

$(P)/1_synth.v: $(P)/keys/1_synth.key
	@mkdir -p $(P)/logs $(P)/reports
	@echo "== chest_partition 1_synth.v"
	@SECONDS=0; $(ORFS) NUM_CORES=$(P_THREADS) DESIGN_NAME=chest_partition FLOW_VARIANT=partition \
	  VERILOG_FILES="$(abspath $(PARTITION_RTL))" SDC_FILE=$(abspath $(PARTITION_SDC)) \
	  ADDITIONAL_LEFS="$(P_LEFS)" ADDITIONAL_LIBS="$(P_LIBS)" \
	  do-yosys-canonicalize do-yosys > $(P)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(P)/logs/1_synth.log; exit 1; }; \
	  echo "   chest_partition 1_synth.v: $${SECONDS} s"
	@cp $(BUILD)/orfs/reports/asap7/chest_partition/partition/synth_stat.txt $(P)/reports/synth_stat.txt
	@cp $(BUILD)/orfs/results/asap7/chest_partition/partition/1_2_yosys.v $@

$(eval $(call stage,chest_partition,2_1_floorplan.odb,floorplan_partition.tcl,$(P)/1_synth.v,$(PARTITION_SDC),NETLIST=$(P)/1_synth.v $(P_ENV)))
$(eval $(call stage,chest_partition,2_2_tapcell.odb,tapcell.tcl,$(P)/2_1_floorplan.odb,,$(P_ENV)))
$(eval $(call stage,chest_partition,2_3_pdn.odb,pdn_partition.tcl,$(P)/2_2_tapcell.odb,,$(P_ENV)))
$(eval $(call stage,chest_partition,2_4_scan.odb,scan_swap.tcl,$(P)/2_3_pdn.odb,$(P)/1_synth.v,NETLIST=$(P)/1_synth.v $(P_ENV)))
$(eval $(call stage,chest_partition,3_1_global_place.odb,global_place.tcl,$(P)/2_4_scan.odb,$(PARTITION_SDC),$(P_ENV)))
$(eval $(call stage,chest_partition,3_2_checks.rpt,checks.tcl,$(P)/3_1_global_place.odb,$(PARTITION_SDC),$(P_ENV)))
$(eval $(call stage,chest_partition,3_3_repair.odb,repair.tcl,$(P)/3_1_global_place.odb,$(PARTITION_SDC),$(P_ENV)))
$(eval $(call stage,chest_partition,3_4_detail_place.odb,detail_place.tcl,$(P)/3_3_repair.odb,$(PARTITION_SDC),$(P_ENV) IMAGE=$(CURDIR)/build/chest_partition_placed.png))

synth-partition: $(P)/1_synth.v
ci-partition: $(P)/3_2_checks.rpt
place-partition: $(P)/3_4_detail_place.odb

# ----------------------------------------------------------------------------
# Partition views of the placed database
# ----------------------------------------------------------------------------

# The top is floorplanned and placed with these, so that it need not wait
# for the partition's routing. Its clock tree and everything after it use
# the final views.
$(eval $(call stage,chest_partition,3_6_abstract.lef,abstract.tcl,$(P)/3_4_detail_place.odb,,$(P_ENV) VIEW=lef))
$(eval $(call stage,chest_partition,3_7_slow.lib,abstract.tcl,$(P)/3_4_detail_place.odb,$(PARTITION_SDC),$(P_ENV) VIEW=lib CORNERS=slow))
$(eval $(call stage,chest_partition,3_8_fast.lib,abstract.tcl,$(P)/3_4_detail_place.odb,$(PARTITION_SDC),$(P_ENV) VIEW=lib CORNERS=fast))

abstract-partition: $(P)/3_6_abstract.lef $(P)/3_7_slow.lib $(P)/3_8_fast.lib

# ----------------------------------------------------------------------------
# Partition scan, clock tree and routing
# ----------------------------------------------------------------------------

PF             := $(P)/final
# Hold inside a partition read up to 6 ps worse in flat timing than alone.
P_HOLD_MARGIN  := 6
P_SPEF         := $(PF)/chest_partition.spef
ROUTE_FILES    := flow/report.tcl scripts/clock_report.tcl

$(eval $(call stage,chest_partition,3_5_scan.odb,scan_stitch.tcl,$(P)/3_4_detail_place.odb,,SCAN_CHAINS="clk {0 1 2 3}"))
$(eval $(call stage,chest_partition,4_1_cts.odb,cts_partition.tcl,$(P)/3_5_scan.odb,$(PARTITION_SDC) scripts/clock_report.tcl,$(P_ENV) HOLD_MARGIN=$(P_HOLD_MARGIN)))
$(eval $(call stage,chest_partition,5_1_global_route.odb,global_route.tcl,$(P)/4_1_cts.odb,$(PARTITION_SDC) $(ROUTE_FILES),$(P_ENV) HOLD_MARGIN=$(P_HOLD_MARGIN) SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5))
$(eval $(call stage,chest_partition,5_2_detail_route.odb,detail_route.tcl,$(P)/5_1_global_route.odb,,SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5))
$(eval $(call stage,chest_partition,5_2_detail_route.spef,extract.tcl,$(P)/5_2_detail_route.odb,,))
$(eval $(call stage,chest_partition,5_3_eco.odb,route_retry.sh,$(P)/5_2_detail_route.odb,flow/eco.tcl flow/drc_nets.tcl $(PARTITION_SDC) $(P)/5_2_detail_route.spef flow/report.tcl,$(P_ENV) ROUTE_SCRIPT=eco.tcl HOLD_MARGIN=$(P_HOLD_MARGIN) SPEF=$(P)/5_2_detail_route.spef SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5))
# A second round reads the first round's own extraction. The first round
# moved the mean clock arrival that the port budgets count from, and the
# final read found a port hold miss that the first round had not seen.
$(eval $(call stage,chest_partition,5_3_eco.spef,extract.tcl,$(P)/5_3_eco.odb,,))
$(eval $(call stage,chest_partition,5_4_eco.odb,route_retry.sh,$(P)/5_3_eco.odb,flow/eco.tcl flow/drc_nets.tcl $(PARTITION_SDC) $(P)/5_3_eco.spef flow/report.tcl,$(P_ENV) ROUTE_SCRIPT=eco.tcl HOLD_MARGIN=$(P_HOLD_MARGIN) SPEF=$(P)/5_3_eco.spef SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5))
# The ECO rounds' design repair does not see the routed wires, and left one
# 80-pin net in the stage-5 multiplier over the slew limit (run 06). The
# last stage splits the loads of each net that the extraction finds over
# the target (flow/split_loads.tcl).
$(eval $(call stage,chest_partition,5_4_eco.spef,extract.tcl,$(P)/5_4_eco.odb,,))
$(eval $(call stage,chest_partition,5_5_split.odb,route_retry.sh,$(P)/5_4_eco.odb,flow/split_loads.tcl flow/drc_nets.tcl $(PARTITION_SDC) $(P)/5_4_eco.spef flow/report.tcl,$(P_ENV) ROUTE_SCRIPT=split_loads.tcl SPEF=$(P)/5_4_eco.spef SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5))
$(eval $(call stage,chest_partition,final/chest_partition.odb,final.tcl,$(P)/5_5_split.odb,$(PARTITION_SDC) $(ROUTE_FILES),$(P_ENV)))

$(PF)/chest_partition.spef $(PF)/chest_partition.def $(PF)/chest_partition.v: $(PF)/chest_partition.odb ;

$(eval $(call stage,chest_partition,final/chest_partition.png,picture.tcl,$(PF)/chest_partition.odb,,))

# ----------------------------------------------------------------------------
# Partition hand-off views
# ----------------------------------------------------------------------------

P_VIEW_FILES   := $(PARTITION_SDC) $(P_SPEF) scripts/clock_report.tcl
P_VIEW_ENV     := $(P_ENV) SPEF=$(CURDIR)/$(P_SPEF)

$(eval $(call stage,chest_partition,final/chest_partition.lef,views.tcl,$(PF)/chest_partition.odb,,VIEW=lef))
$(foreach corner,slow typical fast,$(eval $(call stage,chest_partition,final/chest_partition_$(corner).lib,views.tcl,$(PF)/chest_partition.odb,$(P_VIEW_FILES),$(P_VIEW_ENV) VIEW=lib CORNER=$(corner))))
$(eval $(call stage,chest_partition,final/chest_partition_shift.sdc,views.tcl,$(PF)/chest_partition.odb,$(P_VIEW_FILES) constraints/chest_partition_shift.sdc,$(P_VIEW_ENV) VIEW=sdc CORNER=slow SDC=$(CURDIR)/constraints/chest_partition_shift.sdc))

$(PF)/chest_partition_slow.latency: $(PF)/chest_partition_slow.lib ;
$(PF)/chest_partition_fast.latency: $(PF)/chest_partition_fast.lib ;

P_GDS_LEFS     := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(P_LEFS)
CELL_GDS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(P)/keys/gds.key: $(PF)/chest_partition.def flow/gds.sh FORCE
	@$(KEY) $@ '$(TOOLS)' flow/gds.sh $(PF)/chest_partition.def

$(PF)/chest_partition.gds: $(P)/keys/gds.key
	@echo "== chest_partition final/chest_partition.gds"
	@flow/gds.sh $(PF)/chest_partition.def $@.tmp.gds $(P_GDS_LEFS) -- $(CELL_GDS) > $(P)/logs/final/gds.log 2>&1 \
	  || { tail -n 20 $(P)/logs/final/gds.log; exit 1; }
	@mv $@.tmp.gds $@

P_VIEWS        := $(PF)/chest_partition.lef $(foreach corner,slow typical fast,$(PF)/chest_partition_$(corner).lib) \
                  $(PF)/chest_partition_shift.sdc $(PF)/chest_partition.gds $(PF)/chest_partition.png

route-partition: $(PF)/chest_partition.odb
views-partition: $(P_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

T              := $(BUILD)/chest
T_LEFS         := $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)
T_LIBS         := $(foreach m,$(TOP_MACROS),$(LIB_NLDM)/$(m).lib)
T_BLOCKS       := $(P)/3_6_abstract.lef $(P)/3_7_slow.lib $(P)/3_8_fast.lib
T_ENV          := SDC=$(CURDIR)/$(TOP_SDC) MACRO_LIBS="$(T_LIBS)" MACRO_LEFS="$(T_LEFS)" \
                  PARTITION_LEF=$(P)/3_6_abstract.lef BLOCK_LIBS="slow $(P)/3_7_slow.lib fast $(P)/3_8_fast.lib"

# The partition is a black box here. Its timing and layout come from the
# abstract at the floorplan. The front end still elaborates the partition's
# own modules, so it is given their macros as well.
$(T)/keys/1_synth.key: $(RTL) $(TOP_SDC) flow/synth.mk FORCE
	@$(KEY) $@ "$(TOOLS) $(VT_LIST) $(DONT_USE_CELLS) $(CLOCK_PERIOD) THREADS=$(T_THREADS)" $(RTL) $(TOP_SDC) flow/synth.mk

$(T)/1_synth.v: $(T)/keys/1_synth.key
	@mkdir -p $(T)/logs $(T)/reports
	@echo "== chest 1_synth.v"
	@SECONDS=0; $(ORFS) NUM_CORES=$(T_THREADS) DESIGN_NAME=chest FLOW_VARIANT=top \
	  VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
	  ADDITIONAL_LEFS="$(T_LEFS)" ADDITIONAL_LIBS="$(sort $(T_LIBS) $(P_LIBS))" \
	  SYNTH_BLACKBOXES=chest_partition \
	  do-yosys-canonicalize do-yosys > $(T)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(T)/logs/1_synth.log; exit 1; }; \
	  echo "   chest 1_synth.v: $${SECONDS} s"
	@cp $(BUILD)/orfs/reports/asap7/chest/top/synth_stat.txt $(T)/reports/synth_stat.txt
	@cp $(BUILD)/orfs/results/asap7/chest/top/1_2_yosys.v $@

$(eval $(call stage,chest,2_1_floorplan.odb,floorplan_top.tcl,$(T)/1_synth.v,$(TOP_SDC) $(T_BLOCKS),NETLIST=$(T)/1_synth.v $(T_ENV)))
$(eval $(call stage,chest,2_2_tapcell.odb,tapcell.tcl,$(T)/2_1_floorplan.odb,$(T_BLOCKS),$(T_ENV)))
$(eval $(call stage,chest,2_3_pdn.odb,pdn_top.tcl,$(T)/2_2_tapcell.odb,,$(T_ENV)))
$(eval $(call stage,chest,2_4_scan.odb,scan_swap.tcl,$(T)/2_3_pdn.odb,$(T)/1_synth.v,NETLIST=$(T)/1_synth.v $(T_ENV)))
$(eval $(call stage,chest,3_1_global_place.odb,global_place.tcl,$(T)/2_4_scan.odb,$(TOP_SDC) $(T_BLOCKS),$(T_ENV)))
$(eval $(call stage,chest,3_3_repair.odb,repair.tcl,$(T)/3_1_global_place.odb,$(TOP_SDC) $(T_BLOCKS),$(T_ENV)))
$(eval $(call stage,chest,3_4_detail_place.odb,detail_place.tcl,$(T)/3_3_repair.odb,$(TOP_SDC) $(T_BLOCKS),$(T_ENV) IMAGE=$(CURDIR)/build/chest_placed.png))

# ----------------------------------------------------------------------------
# Top scan, clock tree and routing
# ----------------------------------------------------------------------------

# From the clock tree on, the top is timed with the routed partition's views
# and its tree is balanced to the insertion delay that they measured.
TF             := $(T)/final
# The top's SRAMs have a typical view only, and the first top missed hold
# at an SRAM's write data by 0.3 ps, so its hold margin is larger.
T_HOLD_MARGIN  := 10
T_LATENCY      := $(PF)/chest_partition_slow.latency $(PF)/chest_partition_fast.latency
T_FINAL_BLOCKS := $(PF)/chest_partition_slow.lib $(PF)/chest_partition_fast.lib $(T_LATENCY)
T_FINAL_ENV    := SDC=$(CURDIR)/$(TOP_SDC) MACRO_LIBS="$(T_LIBS)" MACRO_LEFS="$(T_LEFS)" \
                  BLOCK_LIBS="slow $(CURDIR)/$(PF)/chest_partition_slow.lib fast $(CURDIR)/$(PF)/chest_partition_fast.lib" \
                  BLOCK_LATENCY_FILES="$(CURDIR)/$(PF)/chest_partition_slow.latency $(CURDIR)/$(PF)/chest_partition_fast.latency"

# The port registers are balanced in the clock-tree stage, and checked
# after each ECO round and at the end (flow/port_skew.tcl).
T_SKEW_FILES   := flow/port_registers.tcl $(TOP_SDC) $(T_FINAL_BLOCKS)

$(eval $(call stage,chest,3_5_scan.odb,scan_stitch.tcl,$(T)/3_4_detail_place.odb,,SCAN_CHAINS="clk {16 17 18} hclk {19}"))
$(eval $(call stage,chest,4_1_cts.odb,cts_top.tcl,$(T)/3_5_scan.odb,$(TOP_SDC) $(T_FINAL_BLOCKS) scripts/clock_report.tcl flow/port_registers.tcl,$(T_FINAL_ENV) HOLD_MARGIN=$(T_HOLD_MARGIN)))
$(eval $(call stage,chest,5_1_global_route.odb,global_route.tcl,$(T)/4_1_cts.odb,$(TOP_SDC) $(T_FINAL_BLOCKS) $(ROUTE_FILES),$(T_FINAL_ENV) HOLD_MARGIN=$(T_HOLD_MARGIN) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7))
$(eval $(call stage,chest,5_2_detail_route.odb,detail_route.tcl,$(T)/5_1_global_route.odb,,SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7))
$(eval $(call stage,chest,5_2_detail_route.spef,extract.tcl,$(T)/5_2_detail_route.odb,,))
$(eval $(call stage,chest,5_3_eco.odb,route_retry.sh,$(T)/5_2_detail_route.odb,flow/eco.tcl flow/drc_nets.tcl $(TOP_SDC) $(T_FINAL_BLOCKS) $(T)/5_2_detail_route.spef flow/report.tcl,$(T_FINAL_ENV) ROUTE_SCRIPT=eco.tcl HOLD_MARGIN=$(T_HOLD_MARGIN) SPEF=$(T)/5_2_detail_route.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7))
# As in the partition, a second round reads the first round's extraction.
# In run 05 the top had one round: it repaired setup to +10.9 ps after
# upsizing a clock buffer, and the final read gave -82.1 ps on paths that
# legalization and the new routes had lengthened.
$(eval $(call stage,chest,5_3_eco.spef,extract.tcl,$(T)/5_3_eco.odb,,))
$(eval $(call stage,chest,5_3_eco.skew,port_skew.tcl,$(T)/5_3_eco.odb,$(T_SKEW_FILES) $(T)/5_3_eco.spef,$(T_FINAL_ENV) SPEF=$(CURDIR)/$(T)/5_3_eco.spef))
$(eval $(call stage,chest,5_4_eco.odb,route_retry.sh,$(T)/5_3_eco.odb,flow/eco.tcl flow/drc_nets.tcl $(TOP_SDC) $(T_FINAL_BLOCKS) $(T)/5_3_eco.spef flow/report.tcl $(T)/5_3_eco.skew,$(T_FINAL_ENV) ROUTE_SCRIPT=eco.tcl HOLD_MARGIN=$(T_HOLD_MARGIN) SPEF=$(T)/5_3_eco.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7))
# The reference and table nets are split where their wire trees add more
# than 150 ps of slew to their drivers' (run 07: -43.6 ps on the rotator
# behind a 110-pin net at 253 ps).
$(eval $(call stage,chest,5_4_eco.spef,extract.tcl,$(T)/5_4_eco.odb,,))
$(eval $(call stage,chest,5_4_eco.skew,port_skew.tcl,$(T)/5_4_eco.odb,$(T_SKEW_FILES) $(T)/5_4_eco.spef,$(T_FINAL_ENV) SPEF=$(CURDIR)/$(T)/5_4_eco.spef))
$(eval $(call stage,chest,5_5_split.odb,route_retry.sh,$(T)/5_4_eco.odb,flow/split_loads.tcl flow/drc_nets.tcl $(TOP_SDC) $(T_FINAL_BLOCKS) $(T)/5_4_eco.spef flow/report.tcl $(T)/5_4_eco.skew,$(T_FINAL_ENV) ROUTE_SCRIPT=split_loads.tcl SPLIT_WIRE_PS=150 SPEF=$(T)/5_4_eco.spef SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7))
$(eval $(call stage,chest,final/chest.odb,final.tcl,$(T)/5_5_split.odb,$(TOP_SDC) $(T_FINAL_BLOCKS) $(ROUTE_FILES),$(T_FINAL_ENV)))
$(eval $(call stage,chest,final/chest_shift.sdc,views.tcl,$(TF)/chest.odb,$(TF)/chest.spef constraints/chest_shift.sdc $(T_FINAL_BLOCKS),$(T_FINAL_ENV) VIEW=sdc CORNER=slow SPEF=$(CURDIR)/$(TF)/chest.spef BLOCK_LIB=$(CURDIR)/$(PF)/chest_partition_slow.lib SDC=$(CURDIR)/constraints/chest_shift.sdc))

$(TF)/chest.spef $(TF)/chest.def $(TF)/chest.v: $(TF)/chest.odb ;

$(eval $(call stage,chest,final/chest.skew,port_skew.tcl,$(TF)/chest.odb,$(T_SKEW_FILES) $(TF)/chest.spef,$(T_FINAL_ENV) SPEF=$(CURDIR)/$(TF)/chest.spef))

$(eval $(call stage,chest,final/chest.png,picture.tcl,$(TF)/chest.odb,,))

T_GDS_LEFS     := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(T_LEFS) $(PF)/chest_partition.lef

$(T)/keys/gds.key: $(TF)/chest.def $(PF)/chest_partition.gds $(PF)/chest_partition.lef flow/gds.sh FORCE
	@$(KEY) $@ '$(TOOLS)' flow/gds.sh $(TF)/chest.def $(PF)/chest_partition.gds $(PF)/chest_partition.lef

$(TF)/chest.gds: $(T)/keys/gds.key
	@echo "== chest final/chest.gds"
	@flow/gds.sh $(TF)/chest.def $@.tmp.gds $(T_GDS_LEFS) -- $(CELL_GDS) $(PF)/chest_partition.gds > $(T)/logs/final/gds.log 2>&1 \
	  || { tail -n 20 $(T)/logs/final/gds.log; exit 1; }
	@mv $@.tmp.gds $@

synth-top: $(T)/1_synth.v
place-top: $(T)/3_4_detail_place.odb
route-top: $(TF)/chest.odb
views-top: $(TF)/chest_shift.sdc $(TF)/chest.gds $(TF)/chest.png $(TF)/chest.skew

# ----------------------------------------------------------------------------
# Revision 2 source
# ----------------------------------------------------------------------------

# Revision 2 is kept as patches of rtl/, model/ and tb/, applied to a copy
# for its function checks. Its gate patch fits the top layout of 70d19ca
# and is not built here. The copy is written beside its place and synced
# by content, so unchanged files keep their dates.
ECO_SRC        := build/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))

eco-src: FORCE
	@rm -rf $(ECO_SRC).tmp
	@mkdir -p $(ECO_SRC).tmp $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC).tmp/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).tmp < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_SRC).tmp/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).tmp
	@echo "== eco-src: $(words $(ECO_PATCHES)) patches applied"

# Two benches probe inside dut, which the main bench must not: one checks
# each partition's stat_ready, and one forces words into the partitions,
# since no traffic at the pins sets the overflow bits. The partition's
# sign-off runs the first as an extra bench. The second is run by hand,
# since the top's mutants check builds its bench without the partitions'
# insides.
PROBES         := build/probes

probes: eco-src FORCE
	@mkdir -p $(PROBES)/eco
	@cp tb/chest_tb.sv $(PROBES)/chest_tb.sv.tmp
	@patch -s --fuzz=0 --no-backup-if-mismatch $(PROBES)/chest_tb.sv.tmp < tb/probes/stat_ready_probe.patch
	@cp $(ECO_SRC)/tb/chest_tb.sv $(PROBES)/eco/chest_tb.sv.tmp
	@patch -s --fuzz=0 --no-backup-if-mismatch $(PROBES)/eco/chest_tb.sv.tmp < tb/probes/overflow_probe.patch
	@cmp -s $(PROBES)/chest_tb.sv.tmp $(PROBES)/chest_tb.sv || mv $(PROBES)/chest_tb.sv.tmp $(PROBES)/chest_tb.sv
	@cmp -s $(PROBES)/eco/chest_tb.sv.tmp $(PROBES)/eco/chest_tb.sv || mv $(PROBES)/eco/chest_tb.sv.tmp $(PROBES)/eco/chest_tb.sv
	@rm -f $(PROBES)/chest_tb.sv.tmp $(PROBES)/eco/chest_tb.sv.tmp
	@echo "== probes: benches written to $(PROBES)"

# ----------------------------------------------------------------------------
# Subsystem hand-off views
# ----------------------------------------------------------------------------

# The SoC places chest twice, so the subsystem gets an abstract and a timing
# model of its own. Each corner is written in a session of its own, from
# the top's SPEF and the partition's final view of the same corner.
T_VIEW_ENV     := SDC=$(CURDIR)/$(TOP_SDC) MACRO_LIBS="$(T_LIBS)" SPEF=$(CURDIR)/$(TF)/chest.spef
T_VIEWS        := $(TF)/chest.lef $(foreach corner,slow typical fast,$(TF)/chest_$(corner).lib)

$(eval $(call stage,chest,final/chest.lef,views_top.tcl,$(TF)/chest.odb,,VIEW=lef))
$(foreach corner,slow typical fast,$(eval $(call stage,chest,final/chest_$(corner).lib,views_top.tcl,$(TF)/chest.odb,$(TOP_SDC) $(TF)/chest.spef $(PF)/chest_partition_$(corner).lib,$(T_VIEW_ENV) VIEW=lib CORNER=$(corner) BLOCK_LIB=$(CURDIR)/$(PF)/chest_partition_$(corner).lib)))

views-top: $(T_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

# The delivered files are gathered in one folder and read back from there.
# The DEFs of both levels go along because each LEF's size is checked
# against its die.
VIEWS          := build/views
VIEW_FILES     := $(TF)/chest.gds $(T_VIEWS) $(PF)/chest_partition.lef \
                  $(foreach corner,slow typical fast,$(PF)/chest_partition_$(corner).lib) \
                  $(PF)/chest_partition.v $(TF)/chest.v $(P_SPEF) $(TF)/chest.spef \
                  $(PF)/chest_partition_func.sdc $(PF)/chest_partition_shift.sdc \
                  $(TF)/chest_func.sdc $(TF)/chest_shift.sdc $(PF)/chest_partition.def $(TF)/chest.def

views: views-partition views-top
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/constraints
	@cp $(VIEW_FILES) $(VIEWS)/
	@cp constraints/*.sdc $(VIEWS)/constraints/
	@echo "== views"
	@FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh $(VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command judges each level, and the project's own scripts cover what it
# does not measure. Every step runs whatever an earlier one gave, and a step
# that fails is written to its level's status file. Only SIGNOFF PASS at
# both levels and a pass of every script is a sign-off. The partition's
# steps need only the partition, so with make -j2 they run while the top is
# built.
REPORTS        := build/reports
override SIGNOFF_JOBS := 5

define signoff_steps
	@mkdir -p $(REPORTS)
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(REPORTS)/$$name.log 2>&1; then tail -n 3 $(REPORTS)/$$name.log; \
	  else tail -n 20 $(REPORTS)/$$name.log; failed="$$failed $$name"; fi; }; \
	$(1) \
	echo "$$failed" > $(REPORTS)/$(2).failed
endef

signoff-partition: views-partition probes
	$(call signoff_steps, \
	run signoff_partition signoff run signoff/chest_partition.toml -j $(SIGNOFF_JOBS) --record; \
	run scan_partition scripts/check_scan.sh chest_partition $(PF)/chest_partition.odb; \
	run vt_partition env DATABASE=$(PF)/chest_partition.odb $(OPENROAD) scripts/check_vt.tcl; \
	run utilization env DATABASE=$(PF)/chest_partition.odb $(OPENROAD) scripts/check_utilization.tcl;,partition)

# The top's levels check reads the partition's own run, so the partition
# is judged first.
signoff-top: views-top signoff-partition
	$(call signoff_steps, \
	run signoff_top signoff run signoff/chest.toml -j $(SIGNOFF_JOBS) --record; \
	run scan_top scripts/check_scan.sh chest $(TF)/chest.odb $(PF)/chest_partition.odb; \
	run xprop scripts/check_xprop.sh; \
	run vt_top env DATABASE=$(TF)/chest.odb $(OPENROAD) scripts/check_vt.tcl; \
	run outline env DATABASE=$(TF)/chest.odb $(OPENROAD) scripts/check_outline.tcl; \
	run latency scripts/check_latency.sh; \
	run flat_timing scripts/flat_timing.sh $(REPORTS)/flat_timing;,top)

signoff: signoff-partition signoff-top
	@failed="$$(cat $(REPORTS)/partition.failed $(REPORTS)/top.failed | tr -s ' \n' ' ')"; \
	if [[ -n "$${failed// /}" ]]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean-flow:
	rm -rf $(BUILD)/chest_partition $(BUILD)/chest $(BUILD)/orfs
