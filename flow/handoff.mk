# Hand-off views of both levels for the DSP core

HANDOFF ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 2h
HANDOFF_WORK = $(HANDOFF)/work

# Inputs, by default the final results of both flows, which are built first.
# For a hand-off from kept copies, point these at the copies and set
# HANDOFF_DEPENDS empty.
HANDOFF_DEPENDS ?= tile-final tile-views top-final
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_ABSTRACT)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_TILE_VIEWS ?= $(TOP_TILE_VIEWS)

# Corners by the flows' names, with the libraries' names
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBRARY_slow = SS
HANDOFF_LIBRARY_typ = TT
HANDOFF_LIBRARY_fast = FF

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SRAM_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x64.lib $(HANDOFF_LIB_DIR)/fakeram7_128x64.lib
handoff_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Timing model and abstract of the top, one corner a session
# As for the tile, the timing model is written without driving cells,
# because write_timing_model would count the core's clock buffer into every
# arc. The top's SDC sets them unconditionally, so the command is made to
# do nothing in this session.
define HANDOFF_TOP_VIEW
set corner $$::env(HANDOFF_CORNER)
set folder $$::env(HANDOFF_FOLDER)
foreach file $$::env(HANDOFF_LIBS) {
  read_liberty $$file
}
read_db $$::env(HANDOFF_TOP_ODB)
if {![read_spef $$::env(HANDOFF_TOP_SPEF)]} {
  error "cannot read $$::env(HANDOFF_TOP_SPEF)"
}

proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/qrd_top.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name qrd_top_$$corner -cell_name qrd_top $$folder/.qrd_top_$$corner.lib.part
file rename -force $$folder/.qrd_top_$$corner.lib.part $$folder/qrd_top_$$corner.lib

if {$$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $$folder/.qrd_top.lef.part
  # The bloated shapes end at the last occupied track, which left a 0.397 um
  # strip along the east edge of the r19 top open on every layer. The slot
  # takes the core's routing nowhere, so the whole outline is obstructed on
  # M1 to M9 as well.
  set handle [open $$folder/.qrd_top.lef.part]
  set text [read $$handle]
  close $$handle
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $$text -> width height] ||
      ![regexp -indices {\n\s*OBS\s*\n} $$text where]} {
    error "qrd_top.lef: no SIZE or OBS to extend"
  }
  set rectangles ""
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    append rectangles "    LAYER $$layer ;\n      RECT 0 0 $$width $$height ;\n"
  }
  set end [lindex $$where 1]
  set text "[string range $$text 0 $$end]$$rectangles[string range $$text [expr {$$end + 1}] end]"
  set handle [open $$folder/.qrd_top.lef.part w]
  puts -nonewline $$handle $$text
  close $$handle
  file rename -force $$folder/.qrd_top.lef.part $$folder/qrd_top.lef
}
endef

# Each mode's constraints as read on the final layout, with the reference pins
# that sign-off's sdc.tcl chooses written out, so that the core's timing can
# read them without the sign-off command's files. One session a level and mode.
define HANDOFF_SDC
foreach file $$::env(HANDOFF_LIBS) {
  read_liberty $$file
}
read_db $$::env(HANDOFF_ODB)
if {![read_spef $$::env(HANDOFF_SPEF)]} {
  error "cannot read $$::env(HANDOFF_SPEF)"
}
set ::clock_tree_built 1
foreach file $$::env(HANDOFF_SDC_FILES) {
  read_sdc $$file
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(HANDOFF_SDC_OUT).part
file rename -force $$::env(HANDOFF_SDC_OUT).part $$::env(HANDOFF_SDC_OUT)
endef

.PHONY: handoff handoff-folders handoff-views handoff-insertion handoff-manifest

# The levels are built one after the other, because the top reads the
# tile's views. The folder is emptied only if an earlier hand-off made it.
handoff:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: name the runs, for example HANDOFF_RUN='tile r18, top r19'"; exit 1; }
	for target in $(HANDOFF_DEPENDS); do $(MAKE) --no-print-directory $$target || exit 1; done
	@if [ -e $(HANDOFF) ] && [ ! -e $(HANDOFF)/.handoff ]; then \
	  echo "handoff: $(HANDOFF) exists and was not made by make handoff, so it is left alone"; exit 1; fi
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-insertion
	$(MAKE) --no-print-directory handoff-manifest

handoff-folders:
	mkdir -p $(HANDOFF)/qrd_tile $(HANDOFF)/qrd_top $(HANDOFF_WORK)
	touch $(HANDOFF)/.handoff

# Copies of the final results, then the top's timing models and abstract
# The top must have been built on the very tile views that are handed off.
# The kit has one set of extraction rules, so each level's final extraction
# serves every corner.
# Each mode's constraint files, in the order that sign-off reads them
HANDOFF_SDC_tile_func = constraints/qrd_tile.sdc
HANDOFF_SDC_tile_shift = constraints/qrd_tile.sdc constraints/qrd_tile_scan.sdc
HANDOFF_SDC_top_func = constraints/qrd_top.sdc
HANDOFF_SDC_top_shift = constraints/qrd_top_scan.sdc

handoff-views: export HANDOFF_TOP_VIEW_TCL := $(HANDOFF_TOP_VIEW)
handoff-views: export HANDOFF_SDC_TCL := $(HANDOFF_SDC)
handoff-views: handoff-folders
	for view in qrd_tile.lef qrd_tile_slow.lib qrd_tile_fast.lib qrd_tile.gds; do \
	  cmp -s $(HANDOFF_TILE_VIEWS)/$$view $(HANDOFF_TOP_TILE_VIEWS)/$$view || \
	    { echo "handoff: the top was built on another $$view than $(HANDOFF_TILE_VIEWS)/$$view"; exit 1; }; \
	done
	cp $(HANDOFF_TILE_VIEWS)/qrd_tile.lef $(HANDOFF_TILE_VIEWS)/qrd_tile.gds $(HANDOFF)/qrd_tile/
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF)/qrd_tile/qrd_tile.v
	cp constraints/qrd_tile.sdc constraints/qrd_tile_scan.sdc $(HANDOFF)/qrd_tile/
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/qrd_top/qrd_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/qrd_top/qrd_top.v
	cp constraints/qrd_top.sdc constraints/qrd_top_scan.sdc $(HANDOFF)/qrd_top/
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_WORK)/qrd_top.odb
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TILE_VIEWS)/qrd_tile_$$corner.lib $(HANDOFF)/qrd_tile/ && \
	  cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(HANDOFF)/qrd_tile/qrd_tile_$$corner.spef && \
	  cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/qrd_top/qrd_top_$$corner.spef || exit 1; \
	done
	printf '%s\n' "$$HANDOFF_TOP_VIEW_TCL" > $(HANDOFF_WORK)/top_view.tcl
	$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_CORNER=$(corner) HANDOFF_FOLDER=$(HANDOFF)/qrd_top \
	  HANDOFF_LIBS="$(call handoff_cell_libs,$(HANDOFF_LIBRARY_$(corner))) $(HANDOFF_SRAM_LIBS) $(HANDOFF)/qrd_tile/qrd_tile_$(corner).lib" \
	  HANDOFF_TOP_ODB=$(HANDOFF_WORK)/qrd_top.odb HANDOFF_TOP_SPEF=$(HANDOFF)/qrd_top/qrd_top_$(corner).spef \
	    $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/top_view.tcl > $(HANDOFF_WORK)/top_view_$(corner).log 2>&1 || \
	    { echo "handoff: the top's $(corner) view failed, see $(HANDOFF_WORK)/top_view_$(corner).log"; exit 1; }; \
	  [ -s $(HANDOFF)/qrd_top/qrd_top_$(corner).lib ] || { echo "handoff: no qrd_top_$(corner).lib"; exit 1; };)
	[ -s $(HANDOFF)/qrd_top/qrd_top.lef ] || { echo "handoff: no qrd_top.lef"; exit 1; }
	printf '%s\n' "$$HANDOFF_SDC_TCL" > $(HANDOFF_WORK)/sdc.tcl
	$(foreach level,tile top,$(foreach mode,func shift, \
	  HANDOFF_LIBS="$(call handoff_cell_libs,SS) $(if $(filter top,$(level)),$(HANDOFF_SRAM_LIBS) $(HANDOFF)/qrd_tile/qrd_tile_slow.lib)" \
	  HANDOFF_ODB=$(if $(filter top,$(level)),$(HANDOFF_WORK)/qrd_top.odb,$(HANDOFF_TILE_RESULTS)/6_final.odb) \
	  HANDOFF_SPEF=$(HANDOFF)/qrd_$(level)/qrd_$(level)_slow.spef \
	  HANDOFF_SDC_FILES="$(HANDOFF_SDC_$(level)_$(mode))" \
	  HANDOFF_SDC_OUT=$(HANDOFF)/qrd_$(level)/qrd_$(level)_$(mode)_written.sdc \
	    $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/sdc.tcl > $(HANDOFF_WORK)/sdc_$(level)_$(mode).log 2>&1 || \
	    { echo "handoff: the $(level)'s $(mode) SDC failed, see $(HANDOFF_WORK)/sdc_$(level)_$(mode).log"; exit 1; };))
	rm $(HANDOFF_WORK)/qrd_top.odb

# Insertion delay over both levels, from the files handed off, one mode and
# corner a session. Every session runs, and the target fails after the last
# if any failed.
handoff-insertion:
	status=0; \
	for mode in func shift; do \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    FLOW_HOME=$(FLOW_HOME) INSERTION_MODE=$$mode INSERTION_CORNER=$(HANDOFF_LIBRARY_$(corner)) \
	    INSERTION_THREADS=$(HANDOFF_THREADS) INSERTION_OUT=$(HANDOFF_WORK) \
	    INSERTION_TOP_NETLIST=$(HANDOFF)/qrd_top/qrd_top.v INSERTION_TOP_SPEF=$(HANDOFF)/qrd_top/qrd_top_$(corner).spef \
	    INSERTION_TILE_NETLIST=$(HANDOFF)/qrd_tile/qrd_tile.v INSERTION_TILE_SPEF=$(HANDOFF)/qrd_tile/qrd_tile_$(corner).spef \
	      $(HANDOFF_STA) scripts/insertion_delay.tcl > $(HANDOFF_WORK)/insertion_$${mode}_$(corner).log 2>&1 || status=1; \
	    grep -E '^(clk|axi_clk|Parasitics|FAIL)' $(HANDOFF_WORK)/insertion_$${mode}_$(corner).log;) \
	done; \
	[ $$status = 0 ] || { echo "handoff: an insertion delay session failed, see $(HANDOFF_WORK)"; exit 1; }
	INSERTION_TABLE=1 INSERTION_OUT=$(HANDOFF_WORK) $(HANDOFF_STA) scripts/insertion_delay.tcl
	mv $(HANDOFF_WORK)/insertion_delay.txt $(HANDOFF_WORK)/insertion_delay.csv $(HANDOFF)/
	cat $(HANDOFF)/insertion_delay.txt

# Contents, checked before they are listed
HANDOFF_GDS_CHECK = import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  names = [inst.cell.name for inst in layout.cell("qrd_top").each_inst() for copy in range(inst.size())]; \
  tiles = names.count("qrd_tile"); srams = sum(name.startswith("fakeram") for name in names); \
  print("qrd_top.gds: %d tiles, %d SRAMs" % (tiles, srams)); \
  sys.exit(0 if tiles == 16 and srams == 8 and not layout.cell("qrd_tile").is_empty() else 1)

handoff-manifest:
	@tiles=$$(grep -c '^ *qrd_tile ' $(HANDOFF)/qrd_top/qrd_top.v); \
	srams=$$(grep -cE '^ *fakeram(7_128x64|_256x64) ' $(HANDOFF)/qrd_top/qrd_top.v); \
	echo "qrd_top.v: $$tiles tiles, $$srams SRAMs"; \
	[ "$$tiles" = 16 ] && [ "$$srams" = 8 ] || { echo "handoff: the top's netlist lacks its tiles or SRAMs"; exit 1; }
	@timeout 10m python3 -c '$(HANDOFF_GDS_CHECK)' $(HANDOFF)/qrd_top/qrd_top.gds || \
	  { echo "handoff: the top's GDS lacks its tiles or SRAMs"; exit 1; }
	@for lef in $(HANDOFF)/qrd_tile/qrd_tile.lef $(HANDOFF)/qrd_top/qrd_top.lef; do \
	  pins=$$(grep -c '^ *PIN ' $$lef); \
	  echo "$$(basename $$lef): $$pins pins, $$(grep -c '^ *OBS' $$lef) obstruction sections"; \
	  [ $$pins -gt 0 ] && grep -q '^ *OBS' $$lef || { echo "handoff: $$lef lacks pins or obstructions"; exit 1; }; \
	done
	@{ echo "Scoria-QRD hand-off views"; \
	  echo; \
	  echo "Runs: $(HANDOFF_RUN)"; \
	  echo "Commit: $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "Written: $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Tile results: $(abspath $(HANDOFF_TILE_RESULTS)), views: $(abspath $(HANDOFF_TILE_VIEWS))"; \
	  echo "Top results: $(abspath $(HANDOFF_TOP_RESULTS))"; \
	  echo; \
	  echo "Corners: slow is SS (0.63 V, 100 C), typ is TT (0.70 V, 25 C), fast is FF (0.77 V, 0 C)."; \
	  echo "The kit has one set of extraction rules, so each level's SPEF is the same file at every corner."; \
	  echo "Each Liberty view was written in a session with only its own corner loaded, from the func"; \
	  echo "constraints without driving cells."; \
	  echo; \
	  echo "qrd_tile/qrd_tile.lef            abstract with pins and obstructions"; \
	  echo "qrd_tile/qrd_tile.gds            layout"; \
	  echo "qrd_tile/qrd_tile.v              final netlist"; \
	  echo "qrd_tile/qrd_tile_CORNER.lib     timing model at slow, typ and fast"; \
	  echo "qrd_tile/qrd_tile_CORNER.spef    parasitics at slow, typ and fast"; \
	  echo "qrd_tile/qrd_tile.sdc            func; qrd_tile_scan.sdc is read after it for shift"; \
	  echo "qrd_tile/qrd_tile_MODE_written.sdc  func and shift as read on the final layout (write_sdc)"; \
	  echo "qrd_top/qrd_top.lef              abstract with pins and obstructions"; \
	  echo "qrd_top/qrd_top.gds              layout with the 16 tiles and eight SRAMs; the kit has no SRAM"; \
	  echo "                                 layout, so the two SRAM cells are empty"; \
	  echo "qrd_top/qrd_top.v                final netlist, the tiles and SRAMs as cells"; \
	  echo "qrd_top/qrd_top_CORNER.lib       timing model at slow, typ and fast"; \
	  echo "qrd_top/qrd_top_CORNER.spef      parasitics at slow, typ and fast"; \
	  echo "qrd_top/qrd_top.sdc              func; qrd_top_scan.sdc is shift, complete in itself"; \
	  echo "qrd_top/qrd_top_MODE_written.sdc func and shift as read on the final layout (write_sdc)"; \
	  echo "insertion_delay.txt, .csv        clock insertion delay from each clock pin, both levels flat,"; \
	  echo "                                 at each corner in func and shift"; \
	  echo "work/                            scripts and logs of the sessions"; \
	  echo; \
	  echo "Every project SDC sources /opt/signoff/sdc.tcl, which sets the port budgets from the mean"; \
	  echo "clock arrival of the layout being timed. The *_written.sdc files hold the same constraints"; \
	  echo "as read on the final layouts at SS, with those reference pins written out, and need no"; \
	  echo "other file."; \
	  echo; \
	  echo "Estimates: both SRAMs have only a typical view (0.7 V, 25 C), which serves every corner"; \
	  echo "with the SDC's 10% derate. These rest on it: qrd_top_slow.lib, qrd_top_typ.lib and"; \
	  echo "qrd_top_fast.lib, and the srams rows of insertion_delay.txt and .csv. The tile's views"; \
	  echo "and the top's LEF, GDS, netlist and SPEF do not involve the SRAMs' timing."; \
	  echo; \
	  echo "Checksums (md5):"; \
	  cd $(HANDOFF) && find . -type f ! -path './work/*' ! -name MANIFEST ! -name .handoff | sort | xargs md5sum; \
	} > $(HANDOFF)/MANIFEST
	@echo "handoff: wrote $(HANDOFF)/MANIFEST"
