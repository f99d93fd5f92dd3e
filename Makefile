# Soldotna-SSSP physical flow
#
# Every stage writes its output next to a .sha256 file that holds the digest of
# its inputs' contents (scripts, constraints, RTL and the digest of the stage
# before). A stage runs again only when that digest changes or its output is
# missing, so a restored build/ with a fresh checkout redoes nothing.

SHELL := /bin/bash
ROOT := $(CURDIR)
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

LIB_DIR := $(ROOT)/build/platform/lib
QT_QPA_PLATFORM := offscreen
export ROOT THREADS LIB_DIR QT_QPA_PLATFORM PYTHON

# digest of the named files' contents and of some extra words
digest = $(firstword $(shell { cat $(sort $(wildcard $(1))) /dev/null; echo '$(2)'; } | sha256sum))

# FORCE unless $(1) exists and its .sha256 holds $(2)
stale = $(if $(and $(wildcard $(1)),$(filter $(2),$(shell cat $(1).sha256 2>/dev/null))),,FORCE)

# $(1) script, $(2) log, $(3) environment
define openroad
	@mkdir -p $(dir $(2)) $(dir $(2))../reports
	@echo "openroad $(1) > $(2)"
	@start=$$(date +%s); \
	$(3) $(OPENROAD) -exit -no_splash $(1) > $(2) 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2); \
	if [ $$status -ne 0 ]; then tail -n 30 $(2); exit $$status; fi
endef

COMMON := flow/common/platform.tcl flow/common/plan.tcl
CLOCK := flow/common/clock.tcl
ROUTE := flow/common/route.tcl
FINAL := flow/common/final.tcl
ECO := flow/common/eco.tcl flow/common/eco_vt.tcl flow/common/extract.tcl

# GDS: the final DEF with the cells' layouts. The SRAM models have no layout.
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(ram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level folder, $(2) top cell, $(3) more LEFs, $(4) more GDS
# The .lyt's LEF paths count from the DEF's real folder, and build/ may be a
# link, so the DEF is named by its real path.
define stream
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(2) -rd in_def=$(realpath $(1))/6_final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/logs/6_gds.log 2>&1 || { tail -n 30 $(1)/logs/6_gds.log; exit 1; }
endef
RTL := rtl/*.sv
SYNTH := flow/synth/*

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice cts-slice grt-slice route-slice eco-slice \
	final-slice abstract-slice \
	synth-tile floorplan-tile pdn-tile place-tile cts-tile ring-tile grt-tile route-tile eco-timing-tile eco-flavours-tile eco-close-tile eco-slew-tile eco-last-tile eco-hold-tile eco-trim-tile final-tile ci-place \
	check-floorplan check-floorplan-selftest FORCE
all: place-slice place-tile

# Liberty, decompressed once
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for file in $(NLDM)/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_{SS,TT,FF}_nldm_211120.lib.gz \
	    $(NLDM)/asap7sc7p5t_INVBUF_{L,R,SL}VT_{SS,TT,FF}_nldm_220122.lib.gz; do \
	  gzip -dc $$file > $(LIB_DIR)/$$(basename $$file .gz) || exit 1; \
	done
	cp $(NLDM)/asap7sc7p5t_SEQ_{L,R,SL}VT_{SS,TT,FF}_nldm_220123.lib $(LIB_DIR)
	touch $@

# ---------------------------------------------------------------- slice

SLICE := build/slice
SLICE_SDC ?= constraints/slice_flow.sdc
SLICE_NETLIST ?= $(SLICE)/synth/synth.v

# The slice's netlist depends on its own RTL only, as designs/slice.json lists it.
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/slice.json"))["files"]))')
slice_synth := $(call digest,$(SLICE_RTL) $(SYNTH),slice)
ifeq ($(origin SLICE_NETLIST),file)
slice_netlist := $(slice_synth)
else
slice_netlist := $(call digest,$(SLICE_NETLIST))
endif
slice_floorplan := $(call digest,$(COMMON) flow/slice/floorplan.tcl flow/scan/scan_replace.tcl,$(slice_netlist))
slice_pdn := $(call digest,$(COMMON) flow/slice/pdn.tcl,$(slice_floorplan))
slice_place := $(call digest,$(COMMON) flow/slice/place.tcl flow/scan/scan_stitch.tcl constraints/slice_*.sdc,$(slice_pdn) $(SLICE_SDC))
slice_global := $(call digest,$(COMMON) flow/slice/place.tcl constraints/slice_*.sdc,$(slice_pdn) $(SLICE_SDC) global)
slice_cts := $(call digest,$(COMMON) $(CLOCK) flow/slice/cts.tcl constraints/slice_*.sdc,$(slice_place) $(SLICE_SDC))
slice_grt := $(call digest,$(COMMON) $(ROUTE) flow/slice/grt.tcl constraints/slice_*.sdc,$(slice_cts) $(SLICE_SDC))
slice_route := $(call digest,$(COMMON) $(ROUTE) flow/slice/route.tcl,$(slice_grt))
slice_eco := $(call digest,$(COMMON) $(ROUTE) $(ECO) flow/slice/eco.tcl constraints/slice_*.sdc,$(slice_route) $(SLICE_SDC))
slice_final := $(call digest,$(COMMON) $(FINAL),$(slice_eco) sssp_slice)
slice_abstract := $(call digest,$(COMMON) flow/common/extract.tcl flow/slice/abstract.tcl constraints/slice_*.sdc,$(slice_final))

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE)/1_floorplan.odb
pdn-slice: $(SLICE)/2_pdn.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
eco-slice: $(SLICE)/5_3_eco.odb
final-slice: $(SLICE)/6_final.gds
abstract-slice: $(SLICE)/abstract/sssp_slice.lef

$(SLICE)/synth/synth.v: $(call stale,$(SLICE)/synth/synth.v,$(slice_synth))
	mkdir -p $(SLICE)/synth
	BLOCK=slice OUT=$(SLICE)/synth $(YOSYS) -c flow/synth/synth.tcl > $(SLICE)/synth/yosys.log 2>&1 \
	  || { tail -n 30 $(SLICE)/synth/yosys.log; exit 1; }
	echo $(slice_synth) > $@.sha256

$(SLICE)/1_floorplan.odb: $(call stale,$(SLICE)/1_floorplan.odb,$(slice_floorplan)) | $(SLICE_NETLIST) $(LIB_DIR)/.done
	$(call openroad,flow/slice/floorplan.tcl,$(SLICE)/logs/1_floorplan.log,OUT=$(ROOT)/$(SLICE) NETLIST=$(ROOT)/$(SLICE_NETLIST))
	echo $(slice_floorplan) > $@.sha256

$(SLICE)/2_pdn.odb: $(call stale,$(SLICE)/2_pdn.odb,$(slice_pdn)) | $(SLICE)/1_floorplan.odb
	$(call openroad,flow/slice/pdn.tcl,$(SLICE)/logs/2_pdn.log,OUT=$(ROOT)/$(SLICE))
	echo $(slice_pdn) > $@.sha256

$(SLICE)/3_place.odb: $(call stale,$(SLICE)/3_place.odb,$(slice_place)) | $(SLICE)/2_pdn.odb
	$(call openroad,flow/slice/place.tcl,$(SLICE)/logs/3_place.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC))
	echo $(slice_place) > $@.sha256

$(SLICE)/4_cts.odb: $(call stale,$(SLICE)/4_cts.odb,$(slice_cts)) | $(SLICE)/3_place.odb
	$(call openroad,flow/slice/cts.tcl,$(SLICE)/logs/4_cts.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC))
	echo $(slice_cts) > $@.sha256

# The slice's routing stages run at 8 threads whatever THREADS says, since
# the detailed router's result depends on its thread count.
$(SLICE)/5_1_grt.odb: $(call stale,$(SLICE)/5_1_grt.odb,$(slice_grt)) | $(SLICE)/4_cts.odb
	$(call openroad,flow/slice/grt.tcl,$(SLICE)/logs/5_1_grt.log,THREADS=8 OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC))
	echo $(slice_grt) > $@.sha256

$(SLICE)/5_2_route.odb: $(call stale,$(SLICE)/5_2_route.odb,$(slice_route)) | $(SLICE)/5_1_grt.odb
	$(call openroad,flow/slice/route.tcl,$(SLICE)/logs/5_2_route.log,THREADS=8 OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC))
	echo $(slice_route) > $@.sha256

# Timing ECO on the routed database; with nothing to repair it passes the
# database through
$(SLICE)/5_3_eco.odb: $(call stale,$(SLICE)/5_3_eco.odb,$(slice_eco)) | $(SLICE)/5_2_route.odb
	$(call openroad,flow/slice/eco.tcl,$(SLICE)/logs/5_3_eco.log,THREADS=8 OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC))
	echo $(slice_eco) > $@.sha256

$(SLICE)/6_final.gds: $(call stale,$(SLICE)/6_final.gds,$(slice_final)) | $(SLICE)/5_3_eco.odb
	$(call openroad,flow/common/final.tcl,$(SLICE)/logs/6_final.log,OUT=$(ROOT)/$(SLICE))
	$(call stream,$(SLICE),sssp_slice,,)
	echo $(slice_final) > $@.sha256

# The LEF abstract and one timing view per corner, each corner in a session
# of its own
$(SLICE)/abstract/sssp_slice.lef: $(call stale,$(SLICE)/abstract/sssp_slice.lef,$(slice_abstract)) | $(SLICE)/6_final.gds
	$(call openroad,flow/slice/abstract.tcl,$(SLICE)/logs/abstract_ff.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC) CORNER=ff)
	$(call openroad,flow/slice/abstract.tcl,$(SLICE)/logs/abstract_tt.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC) CORNER=tt)
	$(call openroad,flow/slice/abstract.tcl,$(SLICE)/logs/abstract_ss.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC) CORNER=ss)
	echo $(slice_abstract) > $@.sha256

# What CI runs: the slice through global placement, failing on unconstrained
# endpoints, SDC warnings, illegal macros and open supplies
ci-place: $(SLICE)/3_global.odb

$(SLICE)/3_global.odb: $(call stale,$(SLICE)/3_global.odb,$(slice_global)) | $(SLICE)/2_pdn.odb
	$(call openroad,flow/slice/place.tcl,$(SLICE)/logs/3_global.log,OUT=$(ROOT)/$(SLICE) SDC=$(ROOT)/$(SLICE_SDC) GLOBAL_ONLY=1)
	echo $(slice_global) > $@.sha256

# ---------------------------------------------------------------- tile

TILE := build/tile
TILE_SDC ?= constraints/tile_flow.sdc
TILE_NETLIST ?= $(TILE)/synth/synth.v

tile_synth := $(call digest,$(RTL) $(SYNTH),tile)
ifeq ($(origin TILE_NETLIST),file)
tile_netlist := $(tile_synth)
else
tile_netlist := $(call digest,$(TILE_NETLIST))
endif
tile_floorplan := $(call digest,$(COMMON) flow/tile/floorplan.tcl flow/scan/scan_replace.tcl,$(tile_netlist) $(slice_abstract))
tile_pdn := $(call digest,$(COMMON) flow/tile/pdn.tcl,$(tile_floorplan))
tile_place := $(call digest,$(COMMON) flow/tile/place.tcl flow/tile/crossing.tcl flow/scan/scan_stitch.tcl constraints/tile_*.sdc,$(tile_pdn) $(TILE_SDC))
tile_cts := $(call digest,$(COMMON) $(CLOCK) flow/tile/cts.tcl constraints/tile_*.sdc,$(tile_place) $(TILE_SDC))
tile_ring := $(call digest,$(COMMON) $(CLOCK) $(ECO) flow/tile/ring_clock.tcl flow/tile/eco_clock.tcl constraints/tile_*.sdc,$(tile_cts) $(TILE_SDC))
tile_grt := $(call digest,$(COMMON) $(ROUTE) flow/tile/grt.tcl flow/tile/channels.tcl flow/tile/crossing.tcl constraints/tile_*.sdc,$(tile_ring) $(TILE_SDC))
tile_route := $(call digest,$(COMMON) $(ROUTE) flow/tile/route.tcl,$(tile_grt))
tile_eco_timing := $(call digest,$(COMMON) $(ECO) $(ROUTE) flow/tile/eco_clock.tcl flow/tile/eco_cells.tcl flow/tile/eco_timing.tcl flow/tile/eco_timing_route.tcl flow/tile/channels.tcl flow/tile/crossing.tcl flow/tile/spef_repin.py constraints/tile_*.sdc,$(tile_route) $(TILE_SDC))
tile_eco_flavours := $(call digest,$(COMMON) $(ECO) flow/tile/eco_cells.tcl flow/tile/eco_flavours.tcl constraints/tile_*.sdc,$(tile_eco_timing) $(TILE_SDC))
tile_eco_close := $(call digest,$(COMMON) $(ECO) $(ROUTE) flow/tile/eco_clock.tcl flow/tile/eco_cells.tcl flow/tile/eco_close.tcl flow/tile/eco_timing_route.tcl flow/tile/channels.tcl flow/tile/crossing.tcl constraints/tile_*.sdc,$(tile_eco_flavours) $(TILE_SDC))
tile_eco_slew := $(call digest,$(COMMON) $(ROUTE) flow/common/extract.tcl flow/tile/eco_slew.tcl flow/tile/m7_columns.py flow/tile/channels.tcl flow/tile/crossing.tcl constraints/tile_*.sdc,$(tile_eco_close) $(TILE_SDC))
tile_eco_last := $(call digest,$(COMMON) $(ECO) flow/tile/eco_cells.tcl flow/tile/eco_flavours.tcl flow/tile/eco_last.tcl constraints/tile_*.sdc,$(tile_eco_slew) $(TILE_SDC))
tile_eco_hold := $(call digest,$(COMMON) $(ECO) $(ROUTE) flow/tile/eco_clock.tcl flow/tile/eco_cells.tcl flow/tile/eco_close.tcl flow/tile/eco_timing_route.tcl flow/tile/eco_hold.tcl flow/tile/eco_hold_route.tcl flow/tile/mapped.tcl flow/tile/channels.tcl flow/tile/crossing.tcl constraints/tile_*.sdc,$(tile_eco_last) $(TILE_SDC))
tile_eco_trim := $(call digest,$(COMMON) $(ECO) flow/tile/eco_cells.tcl flow/tile/eco_flavours.tcl flow/tile/eco_trim.tcl flow/tile/mapped.tcl constraints/tile_*.sdc,$(tile_eco_hold) $(TILE_SDC))
tile_final := $(call digest,$(COMMON) $(FINAL) flow/tile/final.tcl,$(tile_eco_trim) sssp_tile $(slice_final))

synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE)/1_floorplan.odb
pdn-tile: $(TILE)/2_pdn.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
ring-tile: $(TILE)/4_2_ring.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_2_route.odb
eco-timing-tile: $(TILE)/5_3_timing.odb
eco-flavours-tile: $(TILE)/5_4_flavours.odb
eco-close-tile: $(TILE)/5_5_close.odb
eco-slew-tile: $(TILE)/5_6_slew.odb
eco-last-tile: $(TILE)/5_7_last.odb
eco-hold-tile: $(TILE)/5_8_hold.odb
eco-trim-tile: $(TILE)/5_9_trim.odb
final-tile: $(TILE)/6_final.gds

$(TILE)/synth/synth.v: $(call stale,$(TILE)/synth/synth.v,$(tile_synth))
	mkdir -p $(TILE)/synth
	BLOCK=tile OUT=$(TILE)/synth $(YOSYS) -c flow/synth/synth.tcl > $(TILE)/synth/yosys.log 2>&1 \
	  || { tail -n 30 $(TILE)/synth/yosys.log; exit 1; }
	echo $(tile_synth) > $@.sha256

$(TILE)/1_floorplan.odb: $(call stale,$(TILE)/1_floorplan.odb,$(tile_floorplan)) | $(TILE_NETLIST) $(SLICE)/abstract/sssp_slice.lef $(LIB_DIR)/.done
	$(call openroad,flow/tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log,OUT=$(ROOT)/$(TILE) NETLIST=$(ROOT)/$(TILE_NETLIST) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_floorplan) > $@.sha256

$(TILE)/2_pdn.odb: $(call stale,$(TILE)/2_pdn.odb,$(tile_pdn)) | $(TILE)/1_floorplan.odb
	$(call openroad,flow/tile/pdn.tcl,$(TILE)/logs/2_pdn.log,OUT=$(ROOT)/$(TILE) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_pdn) > $@.sha256

$(TILE)/3_place.odb: $(call stale,$(TILE)/3_place.odb,$(tile_place)) | $(TILE)/2_pdn.odb
	$(call openroad,flow/tile/place.tcl,$(TILE)/logs/3_place.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_place) > $@.sha256

$(TILE)/4_cts.odb: $(call stale,$(TILE)/4_cts.odb,$(tile_cts)) | $(TILE)/3_place.odb
	$(call openroad,flow/tile/cts.tcl,$(TILE)/logs/4_cts.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_cts) > $@.sha256

# The ring clock's tree, built again by hand after the clock stage
$(TILE)/4_2_ring.odb: $(call stale,$(TILE)/4_2_ring.odb,$(tile_ring)) | $(TILE)/4_cts.odb
	$(call openroad,flow/tile/ring_clock.tcl,$(TILE)/logs/4_2_ring.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_ring) > $@.sha256

$(TILE)/5_1_grt.odb: $(call stale,$(TILE)/5_1_grt.odb,$(tile_grt)) | $(TILE)/4_2_ring.odb
	$(call openroad,flow/tile/grt.tcl,$(TILE)/logs/5_1_grt.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_grt) > $@.sha256

# The detailed router's result depends on its thread count, so the
# sessions that route are pinned to one count, whatever THREADS says. The
# tile's first two passes took 86 and 81 minutes at 8 threads (tile-rebuild-2,
# 10.7 CPU-hours each), so they run at 12 on the 15-core machine.
ROUTE_THREADS := 12

$(TILE)/5_2_route.odb: $(call stale,$(TILE)/5_2_route.odb,$(tile_route)) | $(TILE)/5_1_grt.odb
	$(call openroad,flow/tile/route.tcl,$(TILE)/logs/5_2_route.log,THREADS=$(ROUTE_THREADS) OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_route) > $@.sha256

# After the route, the tile's ECO is two stages: clocks balanced on the
# routed wires, useful skew and hold cells, found in one session and made
# and routed in a second with the other wires kept; then threshold-flavour
# swaps timed as sign-off times the layout, which change no wire.

$(TILE)/5_3_timing.odb: $(call stale,$(TILE)/5_3_timing.odb,$(tile_eco_timing)) | $(TILE)/5_2_route.odb
	$(call openroad,flow/tile/eco_timing.tcl,$(TILE)/logs/5_3_timing.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	$(call openroad,flow/tile/eco_timing_route.tcl,$(TILE)/logs/5_3_timing_route.log,THREADS=$(ROUTE_THREADS) OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_timing) > $@.sha256

$(TILE)/5_4_flavours.odb: $(call stale,$(TILE)/5_4_flavours.odb,$(tile_eco_flavours)) | $(TILE)/5_3_timing.odb
	$(call openroad,flow/tile/eco_flavours.tcl,$(TILE)/logs/5_4_flavours.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_flavours) > $@.sha256

# What the swaps leave: larger clock buffers, repeaters and hold cells,
# found in one session on the flavour stage's layout and routed in a second
$(TILE)/5_5_close.odb: $(call stale,$(TILE)/5_5_close.odb,$(tile_eco_close)) | $(TILE)/5_4_flavours.odb
	$(call openroad,flow/tile/eco_close.tcl,$(TILE)/logs/5_5_close.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	$(call openroad,flow/tile/eco_timing_route.tcl,$(TILE)/logs/5_5_close_route.log,ECO_STAGE=close THREADS=$(ROUTE_THREADS) OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_close) > $@.sha256

# The crossing nets still over the slew limit, routed again on free M7
# tracks next to their pins, in one session
$(TILE)/5_6_slew.odb: $(call stale,$(TILE)/5_6_slew.odb,$(tile_eco_slew)) | $(TILE)/5_5_close.odb
	$(call openroad,flow/tile/eco_slew.tcl,$(TILE)/logs/5_6_slew.log,THREADS=$(ROUTE_THREADS) OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_slew) > $@.sha256

# The flavour stage's swaps again, on the slew stage's layout
$(TILE)/5_7_last.odb: $(call stale,$(TILE)/5_7_last.odb,$(tile_eco_last)) | $(TILE)/5_6_slew.odb
	$(call openroad,flow/tile/eco_last.tcl,$(TILE)/logs/5_7_last.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_last) > $@.sha256

# The closing ECO's hold cells and repairs again, on the last stage's layout,
# and their route (the ECO route session with ECO_STAGE=hold)
$(TILE)/5_8_hold.odb: $(call stale,$(TILE)/5_8_hold.odb,$(tile_eco_hold)) | $(TILE)/5_7_last.odb
	$(call openroad,flow/tile/eco_hold.tcl,$(TILE)/logs/5_8_hold.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	$(call openroad,flow/tile/eco_hold_route.tcl,$(TILE)/logs/5_8_hold_route.log,ECO_STAGE=hold THREADS=$(ROUTE_THREADS) OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_hold) > $@.sha256

# The flavour stage's swaps once more, on the hold ECO's layout
$(TILE)/5_9_trim.odb: $(call stale,$(TILE)/5_9_trim.odb,$(tile_eco_trim)) | $(TILE)/5_8_hold.odb
	$(call openroad,flow/tile/eco_trim.tcl,$(TILE)/logs/5_9_trim.log,OUT=$(ROOT)/$(TILE) SDC=$(ROOT)/$(TILE_SDC) SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	echo $(tile_eco_trim) > $@.sha256

# ---------------------------------------------------------------- tile, final

# The slices' layout comes from their own GDS

$(TILE)/6_final.gds: $(call stale,$(TILE)/6_final.gds,$(tile_final)) | $(TILE)/5_9_trim.odb $(SLICE)/6_final.gds
	$(call openroad,flow/tile/final.tcl,$(TILE)/logs/6_final.log,OUT=$(ROOT)/$(TILE))
	$(call stream,$(TILE),sssp_tile,$(ROOT)/$(SLICE)/abstract/sssp_slice.lef,$(ROOT)/$(SLICE)/6_final.gds)
	echo $(tile_final) > $@.sha256

# ---------------------------------------------------------------- checks

check-floorplan: $(SLICE)/3_place.odb $(TILE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --block slice --db $(SLICE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --block tile --db $(TILE)/3_place.odb

# The check must refuse a wrong floorplan: this passes only if it fails.
check-floorplan-selftest:
	! $(PYTHON) scripts/check_floorplan.py --block slice --report tests/cases/floorplan_bad.json \
	    --settings tests/cases/floorplan_bad.tcl

# Line and branch coverage of rtl/ over every bench run, failing below 90%
.PHONY: coverage
coverage:
	scripts/coverage.sh

# The content digest of each slice stage, as its stamp holds it: a stage
# run by hand with the committed script, the same inputs and thread count
# can be recorded under it
.PHONY: slice-digests
slice-digests:
	@echo floorplan $(slice_floorplan)
	@echo pdn $(slice_pdn)
	@echo place $(slice_place)
	@echo cts $(slice_cts)
	@echo grt $(slice_grt)
	@echo route $(slice_route)
	@echo eco $(slice_eco)

# ---------------------------------------------------------------- CI

.PHONY: ci
ci:
	mkdir -p build
	scripts/ci.sh

# ---------------------------------------------------------------- final targets

# Final layouts, and the netlists and parasitics that signoff extracts from them
FINAL_SLICE_DB ?= $(SLICE)/6_final.odb
FINAL_TILE_DB ?= $(TILE)/6_final.odb
FINAL_SLICE_NETLIST ?= build/signoff/slice/layout/final.v
FINAL_TILE_NETLIST ?= build/signoff/tile/layout/final.v
FINAL_SLICE_SPEF ?= build/signoff/slice/parasitics
FINAL_TILE_SPEF ?= build/signoff/tile/parasitics
FLAT ?= build/flat

.PHONY: flat-timing check-targets

flat-timing: $(LIB_DIR)/.done
	scripts/flat_timing.sh --tile $(FINAL_TILE_NETLIST) --slice $(FINAL_SLICE_NETLIST) \
	  --tile-spef $(FINAL_TILE_SPEF) --slice-spef $(FINAL_SLICE_SPEF) --out $(FLAT)

# Flat timing after the clock trees, on placement-estimated parasitics: how
# a clock tree is judged before any routing (func at SS by default)
SLICE_CTS_DB ?= $(SLICE)/4_cts.odb
TILE_CTS_DB ?= $(TILE)/4_cts.odb
FLAT_CTS ?= build/flat_cts
FLAT_CTS_MODES ?= func
FLAT_CTS_CORNERS ?= ss

.PHONY: flat-cts
flat-cts: $(LIB_DIR)/.done
	$(call openroad,flow/common/estimate.tcl,$(FLAT_CTS)/logs/estimate_slice.log,DB=$(ROOT)/$(SLICE_CTS_DB) ESTIMATE_OUT=$(ROOT)/$(FLAT_CTS)/slice CLOCK_LAYER=M5)
	$(call openroad,flow/common/estimate.tcl,$(FLAT_CTS)/logs/estimate_tile.log,DB=$(ROOT)/$(TILE_CTS_DB) ESTIMATE_OUT=$(ROOT)/$(FLAT_CTS)/tile CLOCK_LAYER=M6 SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract)
	scripts/flat_timing.sh --tile $(FLAT_CTS)/tile/netlist.v --slice $(FLAT_CTS)/slice/netlist.v \
	  --tile-spef $(FLAT_CTS)/tile --slice-spef $(FLAT_CTS)/slice --modes "$(FLAT_CTS_MODES)" \
	  --corners "$(FLAT_CTS_CORNERS)" --jobs 1 --out $(FLAT_CTS)

# Every check runs and reports before the target fails.
check-targets:
	@status=0; \
	$(PYTHON) scripts/check_targets.py --selftest || status=1; \
	$(PYTHON) scripts/check_floorplan.py --block slice --db $(FINAL_SLICE_DB) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --block tile --db $(FINAL_TILE_DB) || status=1; \
	$(PYTHON) scripts/check_targets.py --slice $(FINAL_SLICE_DB) --tile $(FINAL_TILE_DB) \
	  --summary $(FLAT)/summary.txt || status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off views

# The hand-off views of each routed level, from build/<level>/6_final.odb and
# 6_final.gds, built afresh into build/<level>/views (flow/common/views.tcl):
#
#   <top>.v.gz                  netlist with scan (write_verilog, no supply pins),
#                               the same as build/<level>/6_final.v
#   <top>.gds.gz                GDS, the bytes of build/<level>/6_final.gds
#   <top>.lef                   LEF abstract
#   <top>_ss.lib, _tt, _ff      timing model at each corner (func), one session a corner
#   <top>_shift_<corner>.lib    the same in shift, with scan_en and test_mode free
#   <top>.spef.gz               extracted parasitics; the kit's rules have one RC
#                               corner, so the SPEF is the same at SS, TT and FF
#   <top>_<mode>_<corner>.sdc   func, shift and bist SDC as sign-off reads them at
#                               each corner, resolved (one session each; times in
#                               ps, the kit Liberty's unit)
#   <top>_chains.tsv            the chain file that placement wrote (build/<level>/scan)
#
# The GDS, the SPEF and every other file over VIEWS_PLAIN_MAX bytes (the
# netlist, and the slice's SDC) are compressed with gzip -n, which leaves out
# the name and time, so the bytes repeat. The Liberty stays plain whatever its
# size, so that signoff's rebuilt check compares it figure by figure.
# No view carries a date: the SDC is written without its time stamp and the
# SPEF's *DATE is blanked. write_timing_model orders some timing groups
# differently from run to run, so views.tcl sorts them.
#
# make views builds both levels. Given the sign-off run that the layouts come
# from, it also publishes them into the committed folders views/slice and
# views/tile, with a row for each file in views/MANIFEST:
#
#   make views SLICE_RUN=signoff-slice-5 TILE_RUN=signoff-tile-10
#   make views RUN=NAME                  both levels from one run
#
# A run name must be one of runs/README.rst. Without one, the committed views
# stay as they are (as in make signoff), and signoff's rebuilt check compares
# them with the ones just built. The GDS, the SPEF and the netlist are never
# committed, since the repository holds no layout, parasitics or netlist, and
# neither is any file over VIEWS_LIMIT bytes compressed: their rows in the
# manifest name them and give their SHA-256 alone. make views-publish RUN=...
# publishes views already built, without building them again.
# The commit in the manifest is git rev-parse --short HEAD, marked -dirty when
# the tree has changes outside views/.
#
# make chains then writes doc/chains_slice.rst and doc/chains_tile.rst from the
# committed netlists (scripts/chain_description.py), and fails where they
# disagree with the chain files or the gate-level shift run in SHIFT.
.PHONY: views views-slice views-tile views-publish chains
views: views-slice views-tile

RUN ?=
SLICE_RUN ?= $(RUN)
TILE_RUN ?= $(RUN)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift bist
VIEWS_LIMIT := 50000000
VIEWS_PLAIN_MAX := 1000000
SHIFT ?= build/scanshift

# $(1) run name: it must stand in the runs table
define views_run_known
	@grep -q -x -F -e '   * - $(1)' runs/README.rst \
	  || { echo "views: run '$(1)' is not in runs/README.rst" >&2; exit 1; }
endef

# One openroad session of views.tcl
# $(1) level folder, $(2) top cell, $(3) corner, $(4) SDC, $(5) log name, $(6) more environment
views_session = echo "openroad flow/common/views.tcl $(5) > $(1)/views/logs/$(5).log"; start=$$(date +%s); \
	  OUT=$(ROOT)/$(1) VIEWS=$(ROOT)/$(1)/views TOP=$(2) CORNER=$(3) SDC=$(ROOT)/$(4) $(6) \
	  $(OPENROAD) -exit -no_splash flow/common/views.tcl > $(1)/views/logs/$(5).log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(1)/views/logs/$(5).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(1)/views/logs/$(5).log; exit $$status; fi

# $(1) level folder, $(2) top cell, $(3) level, $(4) more environment,
# $(5) more environment of the shift models
define views_of
	rm -rf $(1)/views
	mkdir -p $(1)/views/logs
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$(1),$(2),$$corner,constraints/$(3)_func.sdc,$$corner,$(4)); \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$(1),$(2),$$corner,constraints/$(3)_shift.sdc,shift_$$corner,LIBERTY=shift $(5)); \
	done
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$(1),$(2),$$corner,constraints/$(3)_$$mode.sdc,sdc_$${mode}_$$corner,MODE=$$mode $(4)); \
	done; done
	set -o pipefail; sed '1,/^\*DATE /s/^\*DATE .*/*DATE ""/' $(1)/views/extract_ss.spef | gzip -n > $(1)/views/$(2).spef.gz
	rm $(1)/views/extract_ss.spef
	gzip -n -c $(1)/6_final.gds > $(1)/views/$(2).gds.gz
	cp $(1)/scan/chains.tsv $(1)/views/$(2)_chains.tsv
	@if grep -l -i -E '[0-9]{2}:[0-9]{2}:[0-9]{2}|(mon|tue|wed|thu|fri|sat|sun)day' $(1)/views/*.lib $(1)/views/*.lef $(1)/views/*.sdc; then \
	  echo "views: the files above carry a date" >&2; exit 1; fi
	@for file in $(1)/views/*; do \
	  case $$file in *.gz|*.lib|*/logs) continue ;; esac; \
	  if [ $$(stat -c %s $$file) -gt $(VIEWS_PLAIN_MAX) ]; then echo "gzip -n $$file"; gzip -n $$file || exit 1; fi; \
	done
endef

# Copies a level's views into views/<level> and renews its rows in views/MANIFEST.
# $(1) level folder, $(2) level, $(3) run
define views_publish
	@set -e -o pipefail; \
	commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain -- . ':(exclude)views')" ]; then commit=$$commit-dirty; fi; \
	rm -rf views/$(2); mkdir -p views/$(2); rows=$(1)/views/manifest.rows; : > $$rows; \
	for file in $$(cd $(1)/views && find . -maxdepth 1 -type f ! -name manifest.rows -printf '%P\n' | LC_ALL=C sort); do \
	  bytes=$$(stat -c %s $(1)/views/$$file); \
	  sha=$$(sha256sum < $(1)/views/$$file | cut -d' ' -f1); \
	  case $$file in *.gz) content=$$(gzip -dc $(1)/views/$$file | sha256sum | cut -d' ' -f1) ;; *) content=$$sha ;; esac; \
	  case $$file in \
	    *.gds.gz|*.spef.gz|*.v.gz) where="not committed: no GDS, SPEF or netlist in the repository" ;; \
	    *) if [ $$bytes -gt $(VIEWS_LIMIT) ]; then \
	         where="not committed: over $(VIEWS_LIMIT) bytes compressed"; \
	         echo "views: $(2)/$$file is $$bytes bytes, over $(VIEWS_LIMIT): only its SHA-256 goes into views/MANIFEST"; \
	       else cp $(1)/views/$$file views/$(2)/$$file; where=committed; fi ;; \
	  esac; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(2)/$$file $$sha $$bytes $$content $(3) $$commit "$$where" >> $$rows; \
	done; \
	{ printf '%s\n' \
	  '# Hand-off views of Soldotna-SSSP, written by make views (Makefile, hand-off views); do not edit.' \
	  '# sha256 and bytes: the file as committed, so for a .gz file the compressed bytes (gzip -n).' \
	  '# content_sha256: the uncompressed content (for the GDS, the SHA-256 that signoff lists for' \
	  '#   build/<level>/6_final.gds); the same as sha256 for a plain file.' \
	  '# run: the sign-off run whose layout (build/<level>/6_final.odb and .gds) the views come from.' \
	  '# commit: git rev-parse --short HEAD of the tree that ran make views, -dirty with changes outside views/.' \
	  '# The GDS, SPEF and netlist, and any file over $(VIEWS_LIMIT) bytes compressed, are not committed;' \
	  '#   their rows give their SHA-256 alone,' \
	  '#   which make views rebuilds into build/<level>/views.' \
	  "$$(printf 'file\tsha256\tbytes\tcontent_sha256\trun\tcommit\tstate')"; \
	  { if [ -f views/MANIFEST ]; then grep -v -e '^#' -e '^file	' -e '^$(2)/' views/MANIFEST || true; fi; cat $$rows; } | LC_ALL=C sort; \
	} > $(1)/views/MANIFEST.new; \
	rm $$rows; mv $(1)/views/MANIFEST.new views/MANIFEST; \
	echo "views: views/$(2) published from $(3) at $$commit"
endef

views-slice: $(SLICE)/6_final.gds
	$(if $(SLICE_RUN),$(call views_run_known,$(SLICE_RUN)))
	$(call views_of,$(SLICE),sssp_slice,slice,)
	$(if $(SLICE_RUN),$(call views_publish,$(SLICE),slice,$(SLICE_RUN)),@echo "views: slice built in $(SLICE)/views; views/slice left as it is (no SLICE_RUN or RUN)")

# The slice's shift models exist only among its hand-off views, so the
# tile's shift models read those, and views-slice runs first.
views-tile: $(TILE)/6_final.gds views-slice
	$(if $(TILE_RUN),$(call views_run_known,$(TILE_RUN)))
	$(call views_of,$(TILE),sssp_tile,tile,SLICE_VIEWS=$(ROOT)/$(SLICE)/abstract,SLICE_VIEWS=$(ROOT)/$(SLICE)/views)
	$(if $(TILE_RUN),$(call views_publish,$(TILE),tile,$(TILE_RUN)),@echo "views: tile built in $(TILE)/views; views/tile left as it is (no TILE_RUN or RUN)")

views-publish:
	$(if $(SLICE_RUN),$(call views_run_known,$(SLICE_RUN)))
	$(if $(TILE_RUN),$(call views_run_known,$(TILE_RUN)))
	$(if $(SLICE_RUN),$(call views_publish,$(SLICE),slice,$(SLICE_RUN)))
	$(if $(TILE_RUN),$(call views_publish,$(TILE),tile,$(TILE_RUN)))

# The netlists are the ones make views built, which views/MANIFEST lists.
chains:
	$(PYTHON) scripts/chain_description.py slice --views views --shift $(SHIFT)/slice/result.txt --output doc/chains_slice.rst
	$(PYTHON) scripts/chain_description.py tile --views views --shift $(SHIFT)/tile/result.txt --output doc/chains_tile.rst

# ---------------------------------------------------------------- sign-off

# Both levels to GDS from a clean checkout, signoff's whole run at each level,
# then our own checks on the final files. Every step runs and reports before
# the target fails.
.PHONY: signoff
signoff: $(SLICE)/abstract/sssp_slice.lef $(TILE)/6_final.gds views
	@status=0; \
	signoff run signoff/slice.toml -j 8 --out build/signoff/slice || status=1; \
	signoff run signoff/tile.toml -j 8 --out build/signoff/tile || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) check-targets || status=1; \
	scripts/scan_shift.sh slice || status=1; \
	scripts/scan_shift.sh tile || status=1; \
	scripts/scan_shift.sh --selftest slice || status=1; \
	exit $$status
