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
export ROOT THREADS LIB_DIR QT_QPA_PLATFORM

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
RTL := rtl/*.sv
SYNTH := flow/synth/*

.PHONY: all synth-slice floorplan-slice pdn-slice place-slice abstract-slice \
	synth-tile floorplan-tile pdn-tile place-tile ci-place \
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

slice_synth := $(call digest,$(RTL) $(SYNTH),slice)
ifeq ($(origin SLICE_NETLIST),file)
slice_netlist := $(slice_synth)
else
slice_netlist := $(call digest,$(SLICE_NETLIST))
endif
slice_floorplan := $(call digest,$(COMMON) flow/slice/floorplan.tcl flow/scan/scan_replace.tcl,$(slice_netlist))
slice_pdn := $(call digest,$(COMMON) flow/slice/pdn.tcl,$(slice_floorplan))
slice_place := $(call digest,$(COMMON) flow/slice/place.tcl flow/scan/scan_stitch.tcl constraints/slice_*.sdc,$(slice_pdn) $(SLICE_SDC))
slice_global := $(call digest,$(COMMON) flow/slice/place.tcl constraints/slice_*.sdc,$(slice_pdn) $(SLICE_SDC) global)
slice_abstract := $(call digest,$(COMMON) flow/slice/abstract.tcl constraints/slice_*.sdc,$(slice_place))

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE)/1_floorplan.odb
pdn-slice: $(SLICE)/2_pdn.odb
place-slice: $(SLICE)/3_place.odb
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

# The LEF abstract and one timing view per corner, each corner in a session
# of its own
$(SLICE)/abstract/sssp_slice.lef: $(call stale,$(SLICE)/abstract/sssp_slice.lef,$(slice_abstract)) | $(SLICE)/3_place.odb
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
tile_place := $(call digest,$(COMMON) flow/tile/place.tcl flow/scan/scan_stitch.tcl constraints/tile_*.sdc,$(tile_pdn) $(TILE_SDC))

synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE)/1_floorplan.odb
pdn-tile: $(TILE)/2_pdn.odb
place-tile: $(TILE)/3_place.odb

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

# ---------------------------------------------------------------- checks

check-floorplan: $(SLICE)/3_place.odb $(TILE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --block slice --db $(SLICE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --block tile --db $(TILE)/3_place.odb

# The check must refuse a wrong floorplan: this passes only if it fails.
check-floorplan-selftest:
	! $(PYTHON) scripts/check_floorplan.py --block slice --report tests/cases/floorplan_bad.json \
	    --settings tests/cases/floorplan_bad.tcl

# ---------------------------------------------------------------- CI

.PHONY: ci
ci:
	mkdir -p build
	scripts/ci.sh
