# Malambo-CGRA physical design: ORFS synthesis, then the own Tcl stages in flow/scripts

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := tile-place

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_init -threads $(THREADS) -exit
SCRIPTS := flow/scripts

TILE := build/malambo_tile
TOP := build/malambo_top
TILE_EARLY := $(TILE)/early
TILE_SDC ?= constraints/malambo_tile.func.sdc
TOP_SDC ?= constraints/malambo_top.func.sdc

# Cells and views
VT_LIST := LVT RVT SLVT
# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS itself, so it goes on the command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# After the scan swap no repair may bring back a flop without scan
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*
TILE_SRAMS := fakeregfile_64x64 fakeram7_128x64
TOP_SRAMS := fakeram_256x64

# Tile floorplan
TILE_UTILIZATION := 0.48
# Cell area after routing over the synthesized area with scan flops: 1.082 at placement in run 002c,
# and the clock tree and hold buffers add about 4% more
CELL_GROWTH := 1.12
TILE_ASPECT := 2.0
TILE_MARGIN := 1.08
FRAME_BUFFER_CHANNEL := 7.0
TAP_DISTANCE := 30
MACRO_HALO := 1.0 0.54
PIN_PITCH := 0.096

# Routing layers
TILE_MAX_ROUTING_LAYER := M6
TOP_MAX_ROUTING_LAYER := M7

# Top floorplan
TOP_MARGIN := 1.08
TILE_CHANNEL := 10.0
SPINE_WIDTH := 50.0
STORE_CHANNEL := 8.0
STORE_CLEARANCE := 2.0
# the east edge's result pins on every fifth free M6 track across the east tiles too: at every second
# track they took a 52 um band centred on the channel between the east tiles, where the result bus
# ran on neighbouring tracks and 92 of its 133 crossings landed over 120 ps at SS, while the west
# crossings on every fifth track all stayed under it (run 020)
PIN_TRACK_STEP := 5
# the west edge's pins on every fifth free M6 track across the west tiles (run 011)
WEST_PIN_TRACK_STEP := 5
TOP_ROW_MIN_WIDTH := 6.0
# Setup repair passes after the top's tree and at its global route
TOP_SETUP_PASSES := 10
# Setup slack (ps) that the top's repairs at global route and on the routed database keep: sign-off
# times the inputs from the reference clock pin that it takes for the port registers, and read
# res_ready's paths 8.0 ps worse than the repair stage's own timing (-9.7 against -1.7 ps, run 022).
# The repair stage also reads its SDC after the extraction (ECO_SDC_AFTER_SPEF, eco.tcl), as sign-off
# does: it then takes sign-off's reference register and gives its -9.7 ps on run 022's database.
TOP_SETUP_MARGIN := 10

# Power grid
M5_STRAP_PITCH := 5.4
# M6 straps: a minimum-width VDD and VSS pair on the two closed tracks of one three-track group,
# every 24 groups (pdn_tile.tcl)
M6_STRAP_PITCH := 4.608
M7_STRAP_PITCH := 5.4
# Cuts across an M7 strap in the top's stacks from the M2 rails (pdn_top.tcl)
TOP_STACK_COLUMNS := 3

# Clock tree and repair (ps): SRAM clock pins ahead of their input registers at the slow corner,
# which is about 35 ps at the fast one where the SRAMs' 50 ps input hold binds, and the hold margin
# that repair keeps beyond the SDC's uncertainty for flat timing
SRAM_CLOCK_LEAD := 70
# Transition at which the clock tree stage splits a tree net or repeats it, below the 60 ps of the
# specification, since placement estimates and routed parasitics differ
CLOCK_NET_SLEW := 55
# The top's clock nets are longer, and their routed transition came out 6 to 13 ps over the placement
# estimate: 61.2 ps at TT at resets/tready_block/CLK in sign-off and 68.0 ps at SS at
# port_split_0_repeater/A in the own check, where the tree stage had split every net over 55 (run 022)
TOP_CLOCK_NET_SLEW := 45
HOLD_MARGIN := 5
# The first repair round on the routed tile left 3.9 ps of hold at FF after its detailed route (run 008)
ECO2_HOLD_MARGIN := 10
ECO_SLEW_ROUNDS := 6
# Nets that the routed-database repair routes again: those it touches and their neighbours' (nets),
# or every signal net from its guides (all). With nets, detailed route stopped three times on one
# scan input pin without access point (DRT-1231) whose cell and net the repair had not changed; with
# all, the tile lost 10.5 ps of setup to the new wires (-5.9 to -16.4 ps, run 015). With nets and a
# retry in the same session (eco.tcl), run 017's repair stopped twice more on DRT-1231 at one scan
# enable pin in the second pass, on a cell that the repair had neither changed nor moved beside, and
# the retry then began from 30,950 violations (5,032 at the first attempt's first pass) and had
# 4,121 left after three passes (run 018). So the tile's repair routes every signal net again and
# keeps the clock wires (data), as the full route that ended with no violation did.
ECO_REROUTE := data
# The second round keeps the clock nets' wires (run 008: rerouted, they cost 25.7 ps of SRAM hold)
ECO2_REROUTE := data

# Setup slack (ps) that an SLVT cell must have to take its LVT twin after routing, largest first
VT_RECOVERY_MARGINS := 150 100 70 50 35

# LEF files of a level's DEF: technology, cells, SRAMs and blocks
lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(1),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(2)

# Placement and scan
PLACE_DENSITY := 0.60
# The top's spine holds its cells at about 17% of its area. At 0.60 they crowded about 120 um of it
# around the store, and the detailed route had 170,375 violations on M2 to M5 after its first pass;
# at 0.30 the first global route overflowed by 2,383 instead of 6,082, 260 of it on M2 to M5 (run 011)
TOP_PLACE_DENSITY := 0.30
SCAN_CHAINS := 8
# The tile's output ports' buffers (global_place.tcl)
TILE_OUTPUT_PORT_BUFFER := BUFx4f_ASAP7_75t_L
SCAN_STRIP := 10
# The register that masks s_axis_tready at the west edge, with the logic between it and the port
# (common.tcl). The result port's registers stay in the spine: fenced at the east edge, the merger's
# next-record logic (about 640 ps) and the crossing missed their register by 108.5 ps at placement
# (run 017), where the outputs have the crossing and the 461 ps before the port's budget to themselves.
TOP_EDGE_REGISTERS := west {resets/tready_block*}
# The driver of each net across a tile, and the distance from its net's pins at which a repair
# buffer is taken out and the net repaired again (common.tcl)
TOP_CROSSING_BUFFER := BUFx12f_ASAP7_75t_L
TOP_FAR_BUFFER := 50
# The global router's M6 capacity over a tile (common.tcl, block_m6_adjustment)
TOP_M6_REGION_ADJUSTMENT := 0.30
TOP_GRT_ITERATIONS := 30

# A stage runs when the hash of its input files and settings differs from its stamp, or when one of
# its outputs is missing. The settings are exported to the stage's commands.
# $(1) folder, $(2) stage, $(3) input files, $(4) settings, $(5) commands, $(6) outputs
define stage
	@mkdir -p $(1)
	@stamp=$$( { sha256sum $(3) | cut -d' ' -f1; echo "$(4)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/$(2).stamp ] && [ "$$(cat $(1)/$(2).stamp)" = "$$stamp" ] && ls $(6) > /dev/null 2>&1; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2).stamp; \
	  echo "$(2): running, log in $(1)/$(2).log"; \
	  start=$$(date +%s); \
	  if ! ( export $(4); $(5) ) > $(1)/$(2).log 2>&1; then tail -25 $(1)/$(2).log; exit 1; fi; \
	  echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$stamp > $(1)/$(2).stamp; \
	fi
endef

COMMON_TCL := $(SCRIPTS)/common.tcl
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)
ORFS_SETTINGS := ASAP7_USE_VT='$(VT_LIST)' DONT_USE_CELLS='$(SYNTH_DONT_USE)'

TILE_SETTINGS := DESIGN_NAME=malambo_tile BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) ASAP7_USE_VT='$(VT_LIST)' \
  SRAM_MACROS='$(TILE_SRAMS)' DONT_USE_CELLS='$(PLACE_DONT_USE)'
TOP_SETTINGS := DESIGN_NAME=malambo_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) ASAP7_USE_VT='$(VT_LIST)' \
  SRAM_MACROS='$(TOP_SRAMS)' DONT_USE_CELLS='$(PLACE_DONT_USE)' BLOCKS=malambo_tile BLOCK_DIR=$(TILE)
TOP_EARLY_SETTINGS := $(TOP_SETTINGS) BLOCK_DIR=$(TILE_EARLY)

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-route tile-final
.PHONY: tile-eco tile-eco2 tile-eco3 tile-eco4 tile-early-views tile-routed-views tile-abstract top-eco
.PHONY: top-synth top-floorplan top-scan top-pdn top-gpl top-place top-cts top-grt top-hold top-route top-final clean

# Tile

tile-synth:
	$(call stage,$(TILE),1_synth,\
	  flow/malambo_tile/config.mk rtl/common/*.v rtl/tile/*.v $(TILE_SDC) $(SCRIPTS)/synth_report.tcl,\
	  $(ORFS_SETTINGS),\
	  rm -rf $(TILE)/orfs && \
	  $(ORFS) DESIGN_CONFIG=$(abspath flow/malambo_tile/config.mk) WORK_HOME=$(abspath $(TILE)/orfs) \
	    SDC_FILE=$(abspath $(TILE_SDC)) DONT_USE_CELLS="$$DONT_USE_CELLS" \
	    $(abspath $(TILE))/orfs/results/asap7/malambo_tile/base/1_2_yosys.v && \
	  cp $(TILE)/orfs/results/asap7/malambo_tile/base/1_2_yosys.v $(TILE)/1_synth.v && \
	  tclsh $(SCRIPTS)/synth_report.tcl $(TILE)/orfs/reports/asap7/malambo_tile/base/synth_stat.txt $(TILE)/1_synth.rpt,\
	  $(TILE)/1_synth.v)

tile-floorplan: tile-synth
	$(call stage,$(TILE),2_floorplan,\
	  $(TILE)/1_synth.v $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/floorplan_tile.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/1_synth.v OUTPUT=$(TILE)/2_floorplan.odb \
	  CORE_UTILIZATION=$(TILE_UTILIZATION) CELL_GROWTH=$(CELL_GROWTH) CORE_ASPECT=$(TILE_ASPECT) CORE_MARGIN=$(TILE_MARGIN) \
	  FRAME_BUFFER_CHANNEL=$(FRAME_BUFFER_CHANNEL) TAP_DISTANCE=$(TAP_DISTANCE) MACRO_HALO='$(MACRO_HALO)' \
	  PIN_PITCH=$(PIN_PITCH),\
	  $(OPENROAD) $(SCRIPTS)/floorplan_tile.tcl,\
	  $(TILE)/2_floorplan.odb)

tile-scan: tile-floorplan
	$(call stage,$(TILE),2_scan,\
	  $(TILE)/2_floorplan.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/scan_swap.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/2_floorplan.odb OUTPUT=$(TILE)/2_scan.odb,\
	  $(OPENROAD) $(SCRIPTS)/scan_swap.tcl,\
	  $(TILE)/2_scan.odb)

tile-pdn: tile-scan
	$(call stage,$(TILE),3_pdn,\
	  $(TILE)/2_scan.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/pdn_tile.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/2_scan.odb OUTPUT=$(TILE)/3_pdn.odb \
	  M5_STRAP_PITCH=$(M5_STRAP_PITCH) M6_STRAP_PITCH=$(M6_STRAP_PITCH),\
	  $(OPENROAD) $(SCRIPTS)/pdn_tile.tcl,\
	  $(TILE)/3_pdn.odb)

tile-gpl: tile-pdn
	$(call stage,$(TILE),3_gpl,\
	  $(TILE)/3_pdn.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/global_place.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/3_pdn.odb OUTPUT=$(TILE)/3_gpl.odb PLACE_DENSITY=$(PLACE_DENSITY) \
	  OUTPUT_PORT_BUFFER=$(TILE_OUTPUT_PORT_BUFFER) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_STRIP=$(SCAN_STRIP),\
	  $(OPENROAD) $(SCRIPTS)/global_place.tcl,\
	  $(TILE)/3_gpl.odb $(TILE)/3_gpl.chains.txt)

tile-place: tile-gpl
	$(call stage,$(TILE),3_place,\
	  $(TILE)/3_gpl.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/detail_place.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/3_gpl.odb OUTPUT=$(TILE)/3_place.odb,\
	  $(OPENROAD) $(SCRIPTS)/detail_place.tcl,\
	  $(TILE)/3_place.odb)
	$(call stage,$(TILE),3_congestion,\
	  $(TILE)/3_place.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/congestion.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/3_place.odb TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER),\
	  $(OPENROAD) $(SCRIPTS)/congestion.tcl,\
	  $(TILE)/3_congestion.rpt)

tile-cts: tile-place
	$(call stage,$(TILE),4_cts,\
	  $(TILE)/3_place.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/port_registers.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/3_place.odb OUTPUT=$(TILE)/4_cts.odb \
	  SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) CLOCK_NET_SLEW=$(CLOCK_NET_SLEW) HOLD_MARGIN=$(HOLD_MARGIN),\
	  $(OPENROAD) $(SCRIPTS)/clock_tree.tcl,\
	  $(TILE)/4_cts.odb)

tile-grt: tile-cts
	$(call stage,$(TILE),5_grt,\
	  $(TILE)/4_cts.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/global_route.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/4_cts.odb OUTPUT=$(TILE)/5_grt.odb \
	  TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) HOLD_MARGIN=$(HOLD_MARGIN),\
	  $(OPENROAD) $(SCRIPTS)/global_route.tcl,\
	  $(TILE)/5_grt.odb)

tile-route: tile-grt
	$(call stage,$(TILE),5_route,\
	  $(TILE)/5_grt.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/detail_route.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/5_grt.odb OUTPUT=$(TILE)/5_route.odb \
	  TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER),\
	  $(OPENROAD) $(SCRIPTS)/detail_route.tcl,\
	  $(TILE)/5_route.odb)

tile-final: tile-route
	$(call stage,$(TILE),6_final,\
	  $(TILE)/5_route.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/extract.tcl $(SCRIPTS)/finish.tcl \
	  $(SCRIPTS)/vt_recovery.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) INPUT=$(TILE)/5_route.odb OUTPUT=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef \
	  LEF_FILES='$(call lefs,$(TILE_SRAMS))' VT_RECOVERY_MARGINS='$(VT_RECOVERY_MARGINS)',\
	  $(OPENROAD) $(SCRIPTS)/extract.tcl && $(OPENROAD) $(SCRIPTS)/finish.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE) malambo_tile,\
	  $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/6_final.spef $(TILE)/6_final.v)

# Transition, hold and setup repair on the routed tile, its last misses after extraction (run 006),
# and the rail vias that the grid left out beside the SRAMs (run 008). The fourth round's result
# (tile-eco4) is the tile's final database: the views, the top, the hand-off and sign-off take it.
TILE_ECO := $(TILE)/eco
TILE_ECO2 := $(TILE)/eco2
TILE_ECO3 := $(TILE)/eco3
TILE_ECO4 := $(TILE)/eco4
TILE_FINAL := $(TILE_ECO4)
tile-eco: tile-final
	$(call stage,$(TILE_ECO),6_final,\
	  $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/rail_vias.py $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ECO) INPUT=$(TILE_ECO)/5_rails.odb SPEF=$(TILE)/6_final.spef \
	  OUTPUT=$(TILE_ECO)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) ECO_REROUTE=$(ECO_REROUTE) \
	  ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) \
	  TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  INPUT=$(TILE)/6_final.odb OUTPUT=$(TILE_ECO)/5_rails.odb NETS_FILE=$(TILE_ECO)/5_rails.nets \
	    $(OPENROAD_PYTHON) $(SCRIPTS)/rail_vias.py && \
	  $(OPENROAD) $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TILE_ECO)/6_final.odb SPEF=$(TILE_ECO)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TILE_ECO)/6_final.odb SPEF=$(TILE_ECO)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_ECO) malambo_tile,\
	  $(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.gds $(TILE_ECO)/6_final.spef $(TILE_ECO)/6_final.v)

# A second round on the repaired tile: the drivers of the pins over the transition limit by the
# extracted parasitics sized up, then hold repaired with a wider margin. Its trial in run 008 sized
# the drivers after the hold repair and left 289 hold misses at the SRAM inputs (-18.9 ps at FF),
# so the sizing now comes first. After the first round of run 018r (setup -2.8 ps on 2 endpoints, 18
# pins over 120 ps at SS by sign-off), this round met setup and hold at sign-off (run 019).
tile-eco2: tile-eco
	$(call stage,$(TILE_ECO2),6_final,\
	  $(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ECO2) INPUT=$(TILE_ECO)/6_final.odb SPEF=$(TILE_ECO)/6_final.spef \
	  OUTPUT=$(TILE_ECO2)/6_final.odb HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_REROUTE=$(ECO2_REROUTE) \
	  ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) \
	  LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  $(OPENROAD) $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TILE_ECO2)/6_final.odb SPEF=$(TILE_ECO2)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TILE_ECO2)/6_final.odb SPEF=$(TILE_ECO2)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_ECO2) malambo_tile,\
	  $(TILE_ECO2)/6_final.odb $(TILE_ECO2)/6_final.gds $(TILE_ECO2)/6_final.spef $(TILE_ECO2)/6_final.v)

# A third round for the transition misses that sign-off found after the second round's full reroute
# (23 pins at SS, run 019): drivers sized up, and a driver with no larger size of its kind gets a
# buffer beside it (ECO_DRIVER_BUFFER); only the touched nets and their neighbours' are routed again.
tile-eco3: tile-eco2
	$(call stage,$(TILE_ECO3),6_final,\
	  $(TILE_ECO2)/6_final.odb $(TILE_ECO2)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ECO3) INPUT=$(TILE_ECO2)/6_final.odb SPEF=$(TILE_ECO2)/6_final.spef \
	  OUTPUT=$(TILE_ECO3)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) ECO_REROUTE=nets \
	  ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) ECO_DRIVER_BUFFER=BUFx6f_ASAP7_75t_L TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) \
	  LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  $(OPENROAD) $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TILE_ECO3)/6_final.odb SPEF=$(TILE_ECO3)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TILE_ECO3)/6_final.odb SPEF=$(TILE_ECO3)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_ECO3) malambo_tile,\
	  $(TILE_ECO3)/6_final.odb $(TILE_ECO3)/6_final.gds $(TILE_ECO3)/6_final.spef $(TILE_ECO3)/6_final.v)

# A fourth round for the two pins that sign-off found over the limit after the third (run 019): a
# pin whose transition comes from its wire (ECO_WIRE_SLEW ps over its driver's) has the wire cut at
# its midpoint, by moving the lone buffer that drives it or by a new buffer; the rest are sized.
ECO_WIRE_SLEW := 60
tile-eco4: tile-eco3
	$(call stage,$(TILE_ECO4),6_final,\
	  $(TILE_ECO3)/6_final.odb $(TILE_ECO3)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ECO4) INPUT=$(TILE_ECO3)/6_final.odb SPEF=$(TILE_ECO3)/6_final.spef \
	  OUTPUT=$(TILE_ECO4)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) ECO_REROUTE=nets ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) \
	  ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) ECO_DRIVER_BUFFER=BUFx6f_ASAP7_75t_L TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) \
	  LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  $(OPENROAD) $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TILE_ECO4)/6_final.odb SPEF=$(TILE_ECO4)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TILE_ECO4)/6_final.odb SPEF=$(TILE_ECO4)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_ECO4) malambo_tile,\
	  $(TILE_ECO4)/6_final.odb $(TILE_ECO4)/6_final.gds $(TILE_ECO4)/6_final.spef $(TILE_ECO4)/6_final.v)

# A fifth round for the clock nets over the specification's 60 ps by the extracted parasitics (87.0 ps
# at SS behind one BUFx16f with ten leaf buffers, run 020): a twin of the driver for half of the loads
# (ECO_CLOCK_SLEW), then the data rules of the fourth round. Run 021's result fails (twins at their
# loads' centre lengthened the nets above them to 249 ps, hold -113.9 ps at FF), so it is not the
# final database.
TILE_ECO5 := $(TILE)/eco5
ECO_CLOCK_SLEW := 55
.PHONY: tile-eco5
tile-eco5: tile-eco4
	$(call stage,$(TILE_ECO5),6_final,\
	  $(TILE_ECO4)/6_final.odb $(TILE_ECO4)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ECO5) INPUT=$(TILE_ECO4)/6_final.odb SPEF=$(TILE_ECO4)/6_final.spef \
	  OUTPUT=$(TILE_ECO5)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) ECO_REROUTE=nets ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) ECO_DRIVER_BUFFER=BUFx6f_ASAP7_75t_L \
	  TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  $(OPENROAD) $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TILE_ECO5)/6_final.odb SPEF=$(TILE_ECO5)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TILE_ECO5)/6_final.odb SPEF=$(TILE_ECO5)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_ECO5) malambo_tile,\
	  $(TILE_ECO5)/6_final.odb $(TILE_ECO5)/6_final.gds $(TILE_ECO5)/6_final.spef $(TILE_ECO5)/6_final.v)

# Each corner's view is written in a session of its own, so that no view takes another corner's
# delays. The early views of the tile with its clock tree let the top be placed while the tile is
# routed; the top's clock tree and routing take the routed tile's views. Both abstracts have the same
# outline, pins and obstructions.
VIEW_CORNERS := slow typical fast
# The hand-off abstract, the top's place-and-route abstract with its closed M6 track list, and Liberty
views = $(1)/malambo_tile.lef $(1)/malambo_tile_pnr.lef $(1)/malambo_tile_m6.obs $(1)/malambo_tile_slow.lib \
  $(1)/malambo_tile_fast.lib
TILE_VIEWS = $(call views,$(TILE))
TILE_EARLY_VIEWS = $(call views,$(TILE_EARLY))
# The views of the tile that the top's clock tree, global and detailed route read: the routed tile's
# (final), or with TOP_TILE_VIEWS=early those of the tile with its clock tree, so that the top can be
# routed while the tile is; the outline, pins and obstructions are the same, the timing is not
# With TOP_TILE_VIEWS=routed (the default) they are the routed tile's before its repair stage, so that
# the top's clock tree and routing run while the tile's repair does: the repair moves no pin and no
# clock buffer, and changes the arcs at the ports by a few ps (run 018 compares them); the top's final
# stage, its views and sign-off read the repaired tile's.
TOP_TILE_VIEWS ?= routed
TILE_ROUTED := $(TILE)/routed
TILE_ROUTED_VIEWS = $(call views,$(TILE_ROUTED))
ifeq ($(TOP_TILE_VIEWS),early)
TOP_VIEWS = $(TILE_EARLY_VIEWS)
TOP_VIEWS_TARGET := tile-early-views
TOP_ROUTE_SETTINGS = $(TOP_EARLY_SETTINGS)
else ifeq ($(TOP_TILE_VIEWS),routed)
TOP_VIEWS = $(TILE_ROUTED_VIEWS)
TOP_VIEWS_TARGET := tile-routed-views
TOP_ROUTE_SETTINGS = $(TOP_SETTINGS) BLOCK_DIR=$(TILE_ROUTED)
else
TOP_VIEWS = $(TILE_VIEWS)
TOP_VIEWS_TARGET := tile-abstract
TOP_ROUTE_SETTINGS = $(TOP_SETTINGS)
endif

tile-early-views: tile-cts
	$(call stage,$(TILE_EARLY),4_abstract,\
	  $(TILE)/4_cts.odb $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/abstract.tcl,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_EARLY) INPUT=$(TILE)/4_cts.odb SPEF= CLOCK_TREE_BUILT=1,\
	  for corner in $(VIEW_CORNERS); do CORNER=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; done,\
	  $(TILE_EARLY_VIEWS))

tile-routed-views: tile-final
	$(call stage,$(TILE_ROUTED),6_abstract,\
	  $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/abstract.tcl,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_ROUTED) INPUT=$(TILE)/6_final.odb SPEF=$(TILE)/6_final.spef CLOCK_TREE_BUILT=1,\
	  for corner in $(VIEW_CORNERS); do CORNER=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; done,\
	  $(TILE_ROUTED_VIEWS))

tile-abstract: tile-eco4
	$(call stage,$(TILE),6_abstract,\
	  $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.spef $(TILE_SDC) $(COMMON_TCL) $(SCRIPTS)/abstract.tcl,\
	  $(TILE_SETTINGS) INPUT=$(TILE_FINAL)/6_final.odb SPEF=$(TILE_FINAL)/6_final.spef CLOCK_TREE_BUILT=1,\
	  for corner in $(VIEW_CORNERS); do CORNER=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; done,\
	  $(TILE_VIEWS))

# Top

top-synth:
	$(call stage,$(TOP),1_synth,\
	  flow/malambo_top/config.mk rtl/common/*.v rtl/top/*.v rtl/tile/*.v $(TOP_SDC) $(SCRIPTS)/synth_report.tcl \
	  $(SCRIPTS)/synth_blackbox.tcl,\
	  $(ORFS_SETTINGS),\
	  rm -rf $(TOP)/orfs && \
	  $(ORFS) DESIGN_CONFIG=$(abspath flow/malambo_top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
	    SDC_FILE=$(abspath $(TOP_SDC)) DONT_USE_CELLS="$$DONT_USE_CELLS" \
	    $(abspath $(TOP))/orfs/results/asap7/malambo_top/base/1_2_yosys.v && \
	  cp $(TOP)/orfs/results/asap7/malambo_top/base/1_2_yosys.v $(TOP)/1_synth.v && \
	  tclsh $(SCRIPTS)/synth_report.tcl $(TOP)/orfs/reports/asap7/malambo_top/base/synth_stat.txt $(TOP)/1_synth.rpt,\
	  $(TOP)/1_synth.v)


top-floorplan: top-synth tile-early-views
	$(call stage,$(TOP),2_floorplan,\
	  $(TOP)/1_synth.v $(TILE_EARLY_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/floorplan_top.tcl,\
	  $(TOP_EARLY_SETTINGS) INPUT=$(TOP)/1_synth.v OUTPUT=$(TOP)/2_floorplan.odb CORE_MARGIN=$(TOP_MARGIN) \
	  TILE_CHANNEL=$(TILE_CHANNEL) SPINE_WIDTH=$(SPINE_WIDTH) STORE_CHANNEL=$(STORE_CHANNEL) \
	  STORE_CLEARANCE=$(STORE_CLEARANCE) PIN_TRACK_STEP=$(PIN_TRACK_STEP) WEST_PIN_TRACK_STEP=$(WEST_PIN_TRACK_STEP) TAP_DISTANCE=$(TAP_DISTANCE) \
	  MACRO_HALO='$(MACRO_HALO)' ROW_MIN_WIDTH=$(TOP_ROW_MIN_WIDTH),\
	  $(OPENROAD) $(SCRIPTS)/floorplan_top.tcl,\
	  $(TOP)/2_floorplan.odb)

top-scan: top-floorplan
	$(call stage,$(TOP),2_scan,\
	  $(TOP)/2_floorplan.odb $(TILE_EARLY_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/scan_swap.tcl,\
	  $(TOP_EARLY_SETTINGS) INPUT=$(TOP)/2_floorplan.odb OUTPUT=$(TOP)/2_scan.odb,\
	  $(OPENROAD) $(SCRIPTS)/scan_swap.tcl,\
	  $(TOP)/2_scan.odb)

top-pdn: top-scan
	$(call stage,$(TOP),3_pdn,\
	  $(TOP)/2_scan.odb $(TILE_EARLY_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/pdn_top.tcl,\
	  $(TOP_EARLY_SETTINGS) INPUT=$(TOP)/2_scan.odb OUTPUT=$(TOP)/3_pdn.odb M7_STRAP_PITCH=$(M7_STRAP_PITCH) \
	  STACK_COLUMNS=$(TOP_STACK_COLUMNS) MACRO_HALO='$(MACRO_HALO)',\
	  $(OPENROAD) $(SCRIPTS)/pdn_top.tcl,\
	  $(TOP)/3_pdn.odb)

top-gpl: top-pdn
	$(call stage,$(TOP),3_gpl,\
	  $(TOP)/3_pdn.odb $(TILE_EARLY_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/global_place.tcl,\
	  $(TOP_EARLY_SETTINGS) INPUT=$(TOP)/3_pdn.odb OUTPUT=$(TOP)/3_gpl.odb PLACE_DENSITY=$(TOP_PLACE_DENSITY) FENCE_TO_ROWS=1 PORT_BUFFER=BUFx4f_ASAP7_75t_L \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_STRIP=$(SCAN_STRIP) SCAN_COLUMNS=1 SCAN_FIRST_BLOCK=tile_0 SCAN_CLOCK_CHAINS='fab_clk 8' \
	  EDGE_REGISTERS='$(TOP_EDGE_REGISTERS)' CROSSING_BUFFER=$(TOP_CROSSING_BUFFER),\
	  $(OPENROAD) $(SCRIPTS)/global_place.tcl,\
	  $(TOP)/3_gpl.odb $(TOP)/3_gpl.chains.txt)

top-place: top-gpl
	$(call stage,$(TOP),3_place,\
	  $(TOP)/3_gpl.odb $(TILE_EARLY_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/detail_place.tcl,\
	  $(TOP_EARLY_SETTINGS) INPUT=$(TOP)/3_gpl.odb OUTPUT=$(TOP)/3_place.odb CROSSING_BUFFER=$(TOP_CROSSING_BUFFER) \
	  FAR_BUFFER=$(TOP_FAR_BUFFER),\
	  $(OPENROAD) $(SCRIPTS)/detail_place.tcl,\
	  $(TOP)/3_place.odb)

top-cts: top-place $(TOP_VIEWS_TARGET)
	$(call stage,$(TOP),4_cts,\
	  $(TOP)/3_place.odb $(TOP_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/port_registers.tcl,\
	  $(TOP_ROUTE_SETTINGS) INPUT=$(TOP)/3_place.odb OUTPUT=$(TOP)/4_cts.odb \
	  SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) CLOCK_NET_SLEW=$(TOP_CLOCK_NET_SLEW) HOLD_MARGIN=$(HOLD_MARGIN) CTS_ARGS=-no_insertion_delay \
	  SETUP_PASSES=$(TOP_SETUP_PASSES) PORT_CHAIN_BUFFER_PS=21 \
	  MOVE_LATE_GATES=1 HOLD_UNREPAIRED_CLOCKS=axil_clk SRAM_ROOT_TAP=1 PORT_REGISTER_CLIMB=1,\
	  $(OPENROAD) $(SCRIPTS)/clock_tree.tcl,\
	  $(TOP)/4_cts.odb)

# Thirty congestion iterations: with ten, the router kept overflow after them and then took the
# non-default rule off one clock net at a time, ten iterations each, for more than 15 minutes (run 011),
# so runs 011 to 017 stopped after two and left the rest to the detailed router. With the crossings
# driven from their own side and M6 lowered by 0.30 over the tiles, two left 37 gcells over (two nets
# for one track at the west tiles' edge) and 12 cleared them in two minutes (run 018)
# The M6 region one gcell wider at the tiles' west and east edges, and M2 to M4 closed in the channels
# between the tiles, so that the buses that cross to the die's edges keep M6 (grt_regions.tcl, run 019)
# Two M6 tracks in three closed along the east channel for the detailed route, as over a tile, so
# that the result bus does not run there on neighbouring tracks (grt_regions.tcl, runs 020 and 021)
TOP_CHANNEL_M6 := CHANNEL_M6_CLOSED=east
TOP_GRT_REGIONS := GRT_EDGE_MARGIN=0.6 CHANNEL_LAYERS='M2 M3 M4' $(TOP_CHANNEL_M6)
top-grt: top-cts
	$(call stage,$(TOP),5_grt,\
	  $(TOP)/4_cts.odb $(TOP_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/global_route.tcl $(SCRIPTS)/grt_regions.tcl,\
	  $(TOP_ROUTE_SETTINGS) INPUT=$(TOP)/4_cts.odb OUTPUT=$(TOP)/5_grt.odb \
	  TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_UNREPAIRED_CLOCKS=axil_clk \
	  LAYER_ADJUSTMENT=0.10 GLOBAL_ROUTE_ARGS='-allow_congestion -congestion_iterations $(TOP_GRT_ITERATIONS)' \
	  SETUP_PASSES=$(TOP_SETUP_PASSES) SETUP_MARGIN=$(TOP_SETUP_MARGIN) CROSSING_BUFFER=$(TOP_CROSSING_BUFFER) M6_REGION_ADJUSTMENT=$(TOP_M6_REGION_ADJUSTMENT) \
	  $(TOP_GRT_REGIONS) RESISTANCE_AWARE=1 SDC_AFTER_PARASITICS=1,\
	  $(OPENROAD) $(SCRIPTS)/global_route.tcl,\
	  $(TOP)/5_grt.odb)

# Hold at the fast corner alone, for the paths to and from the divided clocks that the stages with
# both corners leave (hold_fast.tcl says why). The west crossings then get guides along their own M6
# row (crossing_guides.tcl), here and for any that the repair stage routes again.
TOP_STRAIGHT_CROSSINGS := 1
top-hold: top-grt
	$(call stage,$(TOP),5_hold,\
	  $(TOP)/5_grt.odb $(TOP_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/hold_fast.tcl $(SCRIPTS)/grt_regions.tcl \
	  $(SCRIPTS)/crossing_guides.tcl,\
	  $(TOP_ROUTE_SETTINGS) INPUT=$(TOP)/5_grt.odb OUTPUT=$(TOP)/5_hold.odb CORNERS=fast \
	  TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) HOLD_MARGIN=$(HOLD_MARGIN) \
	  LAYER_ADJUSTMENT=0.10 GLOBAL_ROUTE_ARGS='-allow_congestion -congestion_iterations $(TOP_GRT_ITERATIONS)' \
	  M6_REGION_ADJUSTMENT=$(TOP_M6_REGION_ADJUSTMENT) $(TOP_GRT_REGIONS) RESISTANCE_AWARE=1 SDC_AFTER_PARASITICS=1 \
	  STRAIGHT_CROSSINGS=$(TOP_STRAIGHT_CROSSINGS),\
	  $(OPENROAD) $(SCRIPTS)/hold_fast.tcl,\
	  $(TOP)/5_hold.odb)

# The top's detailed route took 4.6 hours at 8 threads for 19 passes in run 012 (430 violations after
# the sixteenth, more after the seventeenth), so it runs at 12 threads and ends with the pass of
# index 12, its thirteenth (2.8 hours and 665 violations in run 013); what is left goes to the
# violation report and sign-off's drc check. Without overflow at global route (run 018) the passes
# after the tenth took 2 to 4 minutes and the count was still falling at the last (121 to 106), so the
# route now goes on to the pass of index 20
TOP_ROUTE_THREADS := 12
TOP_DRT_END_ITER := 20
top-route: top-hold
	$(call stage,$(TOP),5_route,\
	  $(TOP)/5_hold.odb $(TOP_VIEWS) $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/detail_route.tcl $(SCRIPTS)/grt_regions.tcl,\
	  $(TOP_ROUTE_SETTINGS) INPUT=$(TOP)/5_hold.odb OUTPUT=$(TOP)/5_route.odb \
	  TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) DRT_END_ITER=$(TOP_DRT_END_ITER) $(TOP_CHANNEL_M6),\
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(SCRIPTS)/detail_route.tcl,\
	  $(TOP)/5_route.odb)

top-final: top-route tile-abstract
	$(call stage,$(TOP),6_final,\
	  $(TOP)/5_route.odb $(TILE_VIEWS) $(TILE_FINAL)/6_final.gds $(TOP_SDC) $(COMMON_TCL) $(SCRIPTS)/extract.tcl \
	  $(SCRIPTS)/finish.tcl $(SCRIPTS)/vt_recovery.tcl $(SCRIPTS)/gds.sh,\
	  $(TOP_SETTINGS) INPUT=$(TOP)/5_route.odb OUTPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef \
	  LEF_FILES='$(call lefs,$(TOP_SRAMS),$(TILE)/malambo_tile.lef)' VT_RECOVERY_MARGINS='$(VT_RECOVERY_MARGINS)',\
	  $(OPENROAD) $(SCRIPTS)/extract.tcl && $(OPENROAD) $(SCRIPTS)/finish.tcl && \
	  $(SCRIPTS)/gds.sh $(TOP) malambo_top $(TILE_FINAL)/6_final.gds,\
	  $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.spef $(TOP)/6_final.v)

# Repair of the routed top against its extracted parasitics, by sizing and hold buffers only
# (ECO_SIZE_ONLY): the hold stage repairs on global-route parasitics, and sign-off of run 019 found 48
# endpoints short at FF (-15.0 ps) after extraction; the drivers of pins over the transition limit in
# the spine are sized up, and setup repair sizes cells and swaps pins (an INVx1 behind the result
# register took 70 ps of the -40.4 ps output path). repair_design and setup buffering are left out: in
# run 016 they moved buffers off the tiles and lengthened the result wires (-400.5 ps). The drivers of
# the wires across the tiles keep their size (ECO_KEEP_CROSSINGS), since a larger driver does not
# shorten the wire; the landing buffers are sized like any other driver (a pattern of names that took
# them too left 37 spine pins behind them over the limit in run 020). Only the touched nets, their
# neighbours' and those in the detailed route's violations are routed again, and the route ends at the
# same pass as the top's own. Where the route's violations lie against a supply via stack on M2 to M5,
# that stack is taken out first (ECO_CUT_STACKS): all 14 of run 022's route are signal wires against
# the 3-cut landings of the stacks from the M7 straps to the spine's rails. Hold to and from axil_clk
# is left, as in the stages that load both corners (hold_fast.tcl). The clock-net repair (ECO_CLOCK_SLEW) is left out until it keeps hold on
# the tile (run 021), although on global-route parasitics the new top's fenced tready_block register
# sees 98.5 ps and the port registers' branch repeater 78.5 ps.
TOP_ECO := $(TOP)/eco
# Port registers further than this (ps) behind their clock's mean lose delay buffers from their clock
# pin's chain where their setup allows, within the specification's 30 ps (port_registers.tcl)
PORT_REGISTER_LATE := 25
# Hold margin of the top's repair
TOP_ECO_HOLD_MARGIN := 10
# Flat timing counts the core_clk ports' budgets from a reference register that it picks among the
# tiles' registers too, 18.8 ps earlier at FF than the top's own (run 023), so the repair gives the
# hold paths from those ports this much more (eco.tcl)
TOP_FLAT_REFERENCE_OFFSET := 20
TOP_FLAT_REFERENCE_PORTS := axil_phase res_ready $(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)])
# Cells whose pin lost its access points in the stage's detailed route (DRT-1231, runs 022 and 024):
# their nets and their neighbours' are routed again from the start
TOP_ECO_ACCESS_INSTS := configuration/rdata_q[7]$$_DFFE_PP_ registers/read_high[21]$$_SDFFE_PN0P_
# the top's final database: the repair stage; the hand-off, B0 and sign-off take it
TOP_FINAL := $(TOP_ECO)
top-eco: top-final
	$(call stage,$(TOP_ECO),6_final,\
	  $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/5_route.drc $(TILE_VIEWS) $(TILE_FINAL)/6_final.gds $(TOP_SDC) \
	  $(COMMON_TCL) $(SCRIPTS)/eco.tcl $(SCRIPTS)/grt_regions.tcl $(SCRIPTS)/port_registers.tcl $(SCRIPTS)/extract.tcl \
	  $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh $(SCRIPTS)/crossing_guides.tcl,\
	  $(TOP_SETTINGS) BUILD_DIR=$(TOP_ECO) PORT_REGISTER_LATE=$(PORT_REGISTER_LATE) PORT_REGISTER_SETUP=5 INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef \
	  OUTPUT=$(TOP_ECO)/6_final.odb ROUTE_DRC=$(TOP)/5_route.drc HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) ECO_SDC_AFTER_SPEF=1 \
	  FLAT_REFERENCE_OFFSET=$(TOP_FLAT_REFERENCE_OFFSET) FLAT_REFERENCE_PORTS='$(TOP_FLAT_REFERENCE_PORTS)' HOLD_UNREPAIRED_CLOCKS=axil_clk ECO_REROUTE=nets \
	  ECO_SIZE_ONLY=1 ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) ECO_KEEP_CROSSINGS=1 ECO_CUT_STACKS=1 STRAIGHT_CROSSINGS=$(TOP_STRAIGHT_CROSSINGS) ECO_ACCESS_INSTS='$(TOP_ECO_ACCESS_INSTS)' $(TOP_CHANNEL_M6) TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) DRT_END_ITER=$(TOP_DRT_END_ITER) \
	  LAYER_ADJUSTMENT=0.10 GLOBAL_ROUTE_ARGS='-allow_congestion' \
	  LEF_FILES='$(call lefs,$(TOP_SRAMS),$(TILE)/malambo_tile.lef)',\
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(SCRIPTS)/eco.tcl && \
	  INPUT=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl && \
	  INPUT=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TOP_ECO) malambo_top $(TILE_FINAL)/6_final.gds,\
	  $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.v)

# B0 stepping: 10 ps of hold uncertainty and 80 ps of data-net transition, by ECO on the routed A0
# databases. The patches in eco/ go on copies of the SDC, one folder for both levels.
B0_SDC := build/b0/constraints
TILE_B0 := $(TILE)/b0
TOP_B0 := $(TOP)/b0
TILE_B0_VIEWS = $(call views,$(TILE_B0))
# Setup slack (ps) under which an endpoint is setup-critical and takes no hold delay: about one
# BUFx2 at SS
SETUP_CRITICAL := 30
# patch will not write through the build link (ELOOP), so its output goes to standard output
b0_sdc = mkdir -p $(B0_SDC) && for mode in func shift; do \
    patch -s -o - constraints/$(1).$$mode.sdc eco/$(1).$$mode.sdc.patch > $(B0_SDC)/$(1).$$mode.sdc || exit 1; done

.PHONY: tile-b0 tile-b0-abstract top-b0 top-b0-hold-a0

tile-b0: tile-eco4
	$(call stage,$(TILE_B0),6_final,\
	  $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.spef constraints/malambo_tile.*.sdc eco/malambo_tile.*.patch \
	  $(COMMON_TCL) $(SCRIPTS)/eco_b0.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_B0) SDC_FILE=$(B0_SDC)/malambo_tile.func.sdc INPUT=$(TILE_FINAL)/6_final.odb \
	  SPEF=$(TILE_FINAL)/6_final.spef OUTPUT=$(TILE_B0)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) \
	  SETUP_CRITICAL=$(SETUP_CRITICAL) ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) TOP_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) \
	  LEF_FILES='$(call lefs,$(TILE_SRAMS))',\
	  $(call b0_sdc,malambo_tile) && \
	  $(OPENROAD) $(SCRIPTS)/eco_b0.tcl && \
	  INPUT=$(TILE_B0)/6_final.odb SPEF=$(TILE_B0)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TILE_B0) malambo_tile,\
	  $(TILE_B0)/6_final.odb $(TILE_B0)/6_final.gds $(TILE_B0)/6_final.spef $(TILE_B0)/6_final.v \
	  $(TILE_B0)/6_final.endpoints.rpt)

tile-b0-abstract: tile-b0
	$(call stage,$(TILE_B0),6_abstract,\
	  $(TILE_B0)/6_final.odb $(TILE_B0)/6_final.spef $(B0_SDC)/malambo_tile.func.sdc $(COMMON_TCL) $(SCRIPTS)/abstract.tcl,\
	  $(TILE_SETTINGS) BUILD_DIR=$(TILE_B0) SDC_FILE=$(B0_SDC)/malambo_tile.func.sdc INPUT=$(TILE_B0)/6_final.odb \
	  SPEF=$(TILE_B0)/6_final.spef CLOCK_TREE_BUILT=1,\
	  for corner in $(VIEW_CORNERS); do CORNER=$$corner $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; done,\
	  $(TILE_B0_VIEWS))

# The top's ECO reads the B0 tile's views, and its GDS takes the B0 tile's. Its first pass loads both
# corners and leaves hold to and from axil_clk (hold_fast.tcl says why); the second repairs those
# paths at the fast corner alone on the first pass's routed database and parasitics, as top-hold
# does for A0, and routes the nets it touched again.
TOP_B0_SIZED := $(TOP_B0)/sized
top-b0: top-eco tile-b0-abstract
	$(call stage,$(TOP_B0),6_final,\
	  $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TILE_B0_VIEWS) $(TILE_B0)/6_final.gds constraints/malambo_top.*.sdc \
	  eco/malambo_top.*.patch $(COMMON_TCL) $(SCRIPTS)/eco_b0.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/gds.sh,\
	  $(TOP_SETTINGS) BLOCK_DIR=$(TILE_B0) BUILD_DIR=$(TOP_B0) SDC_FILE=$(B0_SDC)/malambo_top.func.sdc \
	  INPUT=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef OUTPUT=$(TOP_B0)/6_final.odb HOLD_MARGIN=$(HOLD_MARGIN) \
	  SETUP_CRITICAL=$(SETUP_CRITICAL) HOLD_UNREPAIRED_CLOCKS=axil_clk ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) \
	  TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) DRT_END_ITER=$(TOP_DRT_END_ITER) LAYER_ADJUSTMENT=0.10 \
	  GLOBAL_ROUTE_ARGS='-allow_congestion' LEF_FILES='$(call lefs,$(TOP_SRAMS),$(TILE_B0)/malambo_tile.lef)',\
	  $(call b0_sdc,malambo_top) && mkdir -p $(TOP_B0_SIZED) && \
	  BUILD_DIR=$(TOP_B0_SIZED) OUTPUT=$(TOP_B0_SIZED)/6_final.odb \
	    openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(SCRIPTS)/eco_b0.tcl && \
	  INPUT=$(TOP_B0_SIZED)/6_final.odb SPEF=$(TOP_B0_SIZED)/6_final.spef CORNERS=fast B0_HOLD_CLOCKS=axil_clk \
	    openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(SCRIPTS)/eco_b0.tcl && \
	  INPUT=$(TOP_B0)/6_final.odb SPEF=$(TOP_B0)/6_final.spef STAGE=6_final $(OPENROAD) $(SCRIPTS)/report.tcl && \
	  $(SCRIPTS)/gds.sh $(TOP_B0) malambo_top $(TILE_B0)/6_final.gds,\
	  $(TOP_B0)/6_final.odb $(TOP_B0)/6_final.gds $(TOP_B0)/6_final.spef $(TOP_B0)/6_final.v \
	  $(TOP_B0_SIZED)/6_final.endpoints.rpt $(TOP_B0)/6_final.hold_clocks.rpt)

# The second pass of top-b0 alone on the A0 top's final database, with the B0 SDC and the A0 tile's
# views: hold at FF to and from axil_clk with B0's 10 ps of uncertainty, before and after its repair
# (6_final.hold_clocks.rpt), while the B0 tile is not built. A measurement; nothing takes its database.
TOP_B0_HOLD_A0 := $(TOP)/b0_hold_a0
top-b0-hold-a0: top-eco
	$(call stage,$(TOP_B0_HOLD_A0),6_final,\
	  $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TILE_VIEWS) constraints/malambo_top.*.sdc \
	  eco/malambo_top.*.patch $(COMMON_TCL) $(SCRIPTS)/eco_b0.tcl,\
	  $(TOP_SETTINGS) BUILD_DIR=$(TOP_B0_HOLD_A0) SDC_FILE=$(B0_SDC)/malambo_top.func.sdc \
	  INPUT=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef OUTPUT=$(TOP_B0_HOLD_A0)/6_final.odb \
	  HOLD_MARGIN=$(HOLD_MARGIN) SETUP_CRITICAL=$(SETUP_CRITICAL) CORNERS=fast B0_HOLD_CLOCKS=axil_clk \
	  TOP_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) DRT_END_ITER=$(TOP_DRT_END_ITER) LAYER_ADJUSTMENT=0.10 \
	  GLOBAL_ROUTE_ARGS='-allow_congestion' LEF_FILES='$(call lefs,$(TOP_SRAMS),$(TILE)/malambo_tile.lef)',\
	  $(call b0_sdc,malambo_top) && \
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(SCRIPTS)/eco_b0.tcl,\
	  $(TOP_B0_HOLD_A0)/6_final.odb $(TOP_B0_HOLD_A0)/6_final.hold_clocks.rpt)

# Hand-off views of both levels
HANDOFF := build/handoff
handoff: tile-abstract top-eco
	mkdir -p $(HANDOFF)
	for pair in malambo_tile:$(TILE_FINAL) malambo_top:$(TOP_FINAL); do \
	  name=$${pair%%:*}; level=$${pair#*:}; \
	  cp $$level/6_final.gds $(HANDOFF)/$$name.gds; \
	  cp $$level/6_final.v $(HANDOFF)/$$name.v; \
	  cp $$level/6_final.spef $(HANDOFF)/$$name.spef; \
	  cp constraints/$$name.func.sdc constraints/$$name.shift.sdc $(HANDOFF)/; \
	done
	cp $(TILE)/malambo_tile.lef $(TILE)/malambo_tile_*.lib $(HANDOFF)/

# Sign-off of every level from the routed databases, then the project's own checks. Every step runs,
# and the target fails if any of them failed.
signoff: handoff tile-b0-abstract top-b0
	status=0; \
	signoff run signoff/malambo_tile.toml -j $(THREADS) --out build/signoff/malambo_tile || status=1; \
	signoff run signoff/malambo_top.toml -j $(THREADS) --out build/signoff/malambo_top || status=1; \
	signoff run signoff/malambo_tile_b0.toml -j $(THREADS) --out build/signoff/malambo_tile_b0 || status=1; \
	signoff run signoff/malambo_top_b0.toml -j $(THREADS) --out build/signoff/malambo_top_b0 || status=1; \
	LEVEL=malambo_tile START=$(TILE_FINAL)/6_final.odb FINAL=$(TILE_B0)/6_final.odb $(OPENROAD) scripts/eco_changes.tcl || status=1; \
	LEVEL=malambo_top START=$(TOP_FINAL)/6_final.odb FINAL=$(TOP_B0)/6_final.odb $(OPENROAD) scripts/eco_changes.tcl || status=1; \
	scripts/project_checks.sh || status=1; \
	scripts/scan_shift/scan_shift.sh malambo_tile $(TILE_FINAL)/6_final.odb $(TILE)/3_gpl.chains.txt || status=1; \
	scripts/scan_shift/scan_shift.sh malambo_top $(TOP_FINAL)/6_final.odb $(TOP)/3_gpl.chains.txt \
	  $(TILE_FINAL)/6_final.odb $(TILE)/3_gpl.chains.txt || status=1; \
	exit $$status

clean:
	rm -rf $(TILE) $(TOP)

# The landing checks, as CI runs them
.PHONY: ci handoff signoff
ci:
	bash .ci/run
