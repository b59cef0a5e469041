# spray controller: synthesis and layout

include tools/tools.mk

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = LVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export PLATFORM_DIR
export SLOW_LIBS = $(call kit_libs,SS)
export FAST_LIBS = $(call kit_libs,FF)
export TYPICAL_LIBS = $(call kit_libs,TT)
export MACRO_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export CELL_GDS = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Sources
PACKAGE = rtl/spray_pkg.sv
RTL = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Slice
export SLICE_BUILD ?= build/spray_slice
SLICE_RTL ?= $(RTL)
# The flow closes the 1 GHz grade; the 850 MHz grade is judged on the same layouts
SLICE_SDC = constraints/spray_slice_1ghz.func.sdc
SLICE_FLOW = flow/slice/settings.tcl flow/slice/load.tcl flow/path_classes.tcl

synth-slice: $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/floorplan.odb
place-slice: $(SLICE_BUILD)/place.odb
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/route.odb
eco-slice: $(SLICE_BUILD)/eco.odb
finish-slice: $(SLICE_BUILD)/final.gds
views-slice: $(SLICE_BUILD)/views/spray_slice.lef

$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	mkdir -p $(SLICE_BUILD)
	$(call synthesize,spray_slice,$(SLICE_BUILD),$(SLICE_SDC),$(SLICE_RTL),,$(SLICE_BUILD)/stages)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v flow/slice/floorplan.tcl flow/slice/scan.tcl flow/grid_pads.tcl $(SLICE_FLOW) $(SLICE_SDC) $(PACKAGE)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(call place_and_route,flow/slice/floorplan.tcl,$(SLICE_BUILD)/logs/floorplan.log)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/floorplan.odb flow/slice/place.tcl flow/slice/scan.tcl flow/spares.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call place_and_route,flow/slice/place.tcl,$(SLICE_BUILD)/logs/place.log)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb flow/slice/cts.tcl flow/slice/reports.tcl flow/slice/scan.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call place_and_route,flow/slice/cts.tcl,$(SLICE_BUILD)/logs/cts.log)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/cts.odb flow/slice/route.tcl flow/routing.tcl flow/slice/reports.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call place_and_route,flow/slice/route.tcl,$(SLICE_BUILD)/logs/route.log)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb flow/eco.tcl flow/routing.tcl flow/slice/reports.tcl $(SLICE_FLOW) $(SLICE_SDC) constraints/spray_slice.shift.sdc
	FLOW_LEVEL=slice $(call place_and_route,flow/eco.tcl,$(SLICE_BUILD)/logs/eco.log)

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/eco.odb flow/slice/finish.tcl flow/spares.tcl $(SLICE_FLOW)
	$(call place_and_route,flow/slice/finish.tcl,$(SLICE_BUILD)/logs/finish.log)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def scripts/merge_gds.py flow/slice/picture.tcl
	$(call layout_merge,scripts/merge_gds.py,design=$(SLICE_BUILD)/final.def out=$(SLICE_BUILD)/final.gds,$(SLICE_BUILD)/logs/merge.log)
	$(call open_road,flow/slice/picture.tcl,$(SLICE_BUILD)/logs/picture.log)

# Each corner's timing model in a session of its own; the slow one also writes the abstract.
$(SLICE_BUILD)/views/spray_slice.lef: $(SLICE_BUILD)/final.def flow/slice/views.tcl $(SLICE_FLOW) $(SLICE_SDC)
	VIEW_CORNER=fast $(call place_and_route,flow/slice/views.tcl,$(SLICE_BUILD)/logs/views_fast.log)
	VIEW_CORNER=typical $(call place_and_route,flow/slice/views.tcl,$(SLICE_BUILD)/logs/views_typical.log)
	VIEW_CORNER=slow $(call place_and_route,flow/slice/views.tcl,$(SLICE_BUILD)/logs/views_slow.log)

# Checks of the placed slice
SLICE_SDCS = $(SLICE_SDC) constraints/spray_slice.shift.sdc
SLICE_PLACED_NETLIST ?= $(SLICE_BUILD)/place.v

$(SLICE_BUILD)/place.v: $(SLICE_BUILD)/place.odb scripts/placed_netlist.tcl
	NETLIST_DEF=$(SLICE_BUILD)/place.def NETLIST_OUT=$@ \
	    $(call open_road,scripts/placed_netlist.tcl,$(SLICE_BUILD)/logs/place_netlist.log)

check-placed-slice: $(SLICE_BUILD)/place.odb
	CHECK_DEF=$(SLICE_BUILD)/place.def CHECK_SDCS="$(SLICE_SDCS)" \
	    $(call open_check,scripts/check_placed.tcl) > $(SLICE_BUILD)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL| ) |^[0-9]+ passed' $(SLICE_BUILD)/logs/check_placed.log; \
	grep -Eq '^[0-9]+ passed' $(SLICE_BUILD)/logs/check_placed.log || tail -20 $(SLICE_BUILD)/logs/check_placed.log; \
	exit $$status

equiv-slice: $(SLICE_PLACED_NETLIST) $(SLICE_BUILD)/synth.v
	$(call equivalence,spray_slice,$(SLICE_BUILD),$(SLICE_PLACED_NETLIST),$(SLICE_RTL),clk,scan_en 0,scan_out)

.PHONY: check-placed-slice equiv-slice

# Top, with the slice as a black box
export TOP_BUILD ?= build/spray_top
TOP_SDC = constraints/spray_top_1ghz.func.sdc

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP_BUILD)
	$(call synthesize,spray_top,$(TOP_BUILD),$(TOP_SDC),$(RTL),spray_slice)

# Top layout, around the slice's views
TOP_FLOW = flow/top/settings.tcl flow/top/load.tcl flow/path_classes.tcl
TOP_SDCS = $(TOP_SDC) constraints/spray_top.shift.sdc
SLICE_VIEWS = $(SLICE_BUILD)/views
export SLICE_LEF ?= $(SLICE_VIEWS)/spray_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/spray_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/spray_slice_fast.lib
export SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
export SLICE_GDS ?= $(SLICE_BUILD)/final.gds
SLICE_VIEW_FILES = $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)

floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
finish-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/pdn.tcl flow/slice/scan.tcl flow/grid_pads.tcl $(TOP_FLOW) $(TOP_SDC) $(SLICE_VIEW_FILES)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call place_and_route,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb flow/top/place.tcl flow/top/scan.tcl flow/top/bumps.tcl flow/spares.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call place_and_route,flow/top/place.tcl,$(TOP_BUILD)/logs/place.log)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb flow/top/cts.tcl flow/top/reports.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call place_and_route,flow/top/cts.tcl,$(TOP_BUILD)/logs/cts.log)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/top/route.tcl flow/top/reports.tcl flow/routing.tcl $(TOP_FLOW) $(TOP_SDC)
	$(call place_and_route,flow/top/route.tcl,$(TOP_BUILD)/logs/route.log)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/eco.tcl flow/routing.tcl flow/top/reports.tcl $(TOP_FLOW) $(TOP_SDCS)
	FLOW_LEVEL=top $(call place_and_route,flow/eco.tcl,$(TOP_BUILD)/logs/eco.log)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/eco.odb flow/top/finish.tcl flow/top/reports.tcl flow/spares.tcl scripts/merge_gds.py scripts/layout_picture.tcl $(TOP_FLOW) $(TOP_SDCS) $(SLICE_GDS)
	$(call place_and_route,flow/top/finish.tcl,$(TOP_BUILD)/logs/finish.log)
	$(call layout_merge,scripts/merge_gds.py,design=$(TOP_BUILD)/final.def out=$(TOP_BUILD)/final.gds lefs=$(SLICE_LEF) gds=$(SLICE_GDS),$(TOP_BUILD)/logs/merge.log)
	$(call open_road,scripts/layout_picture.tcl,$(TOP_BUILD)/logs/picture.log)

bump-sources: $(TOP_BUILD)/floorplan.odb
	$(call place_and_route,scripts/bump_sources.tcl,$(TOP_BUILD)/logs/bump_sources.log)

# Own checks on the layouts
check-floorplan:
	CHECK_LEVEL=slice $(call open_check,scripts/check_floorplan.tcl)
	CHECK_LEVEL=top $(call open_check,scripts/check_floorplan.tcl)

# Flat timing of both grades in mode func and of mode shift, which has one SDC for both grades
FLAT_CASES = 1ghz.func 850mhz.func 850mhz.shift

flat-timing:
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	for corner in slow fast; do \
	    pids=; \
	    for case in $(FLAT_CASES); do \
	        GRADE=$${case%.*} MODE=$${case#*.} CORNER=$$corner $(call timing_check,scripts/flat_timing.tcl) \
	            > $(TOP_BUILD)/reports/flat_timing_$${case%.*}_$${case#*.}_$$corner.txt 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for case in $(FLAT_CASES); do \
	        sed -n '/^flat timing/,$$p' $(TOP_BUILD)/reports/flat_timing_$${case%.*}_$${case#*.}_$$corner.txt; \
	    done; \
	done; \
	exit $$status

clock-insertion:
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	for corner in slow typical fast; do \
	    CORNER=$$corner $(call timing_check,scripts/clock_insertion.tcl) \
	        > $(TOP_BUILD)/reports/clock_insertion_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^clock insertion/,/^skew/p;/^PASS/p;/^FAIL/p' $(TOP_BUILD)/reports/clock_insertion_$$corner.txt; \
	done; \
	exit $$status

# Pictures of each level with its worst 1 GHz setup path drawn over the layout and its ends named
path-pictures:
	LEVEL=slice SDC=$(SLICE_SDC) POINTS_OUT=$(SLICE_BUILD)/reports/worst_path_points.txt \
	    $(call open_check,scripts/worst_path_points.tcl) > $(SLICE_BUILD)/logs/worst_path_points.log 2>&1 \
	    || { tail -5 $(SLICE_BUILD)/logs/worst_path_points.log; exit 1; }
	$(call layout_merge,scripts/path_picture.py,gds=$(SLICE_BUILD)/final.gds points=$(SLICE_BUILD)/reports/worst_path_points.txt \
	    out=$(SLICE_BUILD)/reports/slice_path.png width=600,$(SLICE_BUILD)/logs/path_picture.log)
	LEVEL=top SDC=$(TOP_SDC) POINTS_OUT=$(TOP_BUILD)/reports/worst_path_points.txt \
	    $(call open_check,scripts/worst_path_points.tcl) > $(TOP_BUILD)/logs/worst_path_points.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/logs/worst_path_points.log; exit 1; }
	$(call layout_merge,scripts/path_picture.py,gds=$(TOP_BUILD)/final.gds points=$(TOP_BUILD)/reports/worst_path_points.txt \
	    out=$(TOP_BUILD)/reports/top_path.png width=600,$(TOP_BUILD)/logs/path_picture.log)
	head -1 $(SLICE_BUILD)/reports/worst_path_points.txt $(TOP_BUILD)/reports/worst_path_points.txt

spine-tracks:
	$(call python_check,scripts/spine_tracks.py) $(TOP_BUILD)/final.def $(SLICE_LEF)

slvt-share:
	$(call open_check,scripts/slvt_share.tcl)

# M1 to M3 spacing on the whole die of both levels at every edge length, which the sign-off's drc
# leaves out at short edges, and the probe that sees the check fail on a drawn layout
metal-spacing:
	mkdir -p $(SLICE_BUILD)/reports $(TOP_BUILD)/reports
	status=0; \
	$(call python_check,scripts/metal_spacing.py) $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/reports/metal_spacing.txt \
	    > $(SLICE_BUILD)/logs/metal_spacing.log 2>&1 & slice=$$!; \
	$(call python_check,scripts/metal_spacing.py) $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/metal_spacing.txt \
	    > $(TOP_BUILD)/logs/metal_spacing.log 2>&1 & top=$$!; \
	wait $$slice || status=1; wait $$top || status=1; \
	for level in $(SLICE_BUILD) $(TOP_BUILD); do \
	    if [ -s $$level/reports/metal_spacing.txt ]; then sed -n '1p;/^rule/,$$p' $$level/reports/metal_spacing.txt; \
	    else tail -5 $$level/logs/metal_spacing.log; fi; \
	done; \
	exit $$status

metal-spacing-probe:
	$(call python_check,scripts/metal_spacing_probe.py) build/metal_spacing_probe

.PHONY: floorplan-top place-top cts-top route-top eco-top finish-top bump-sources \
	check-floorplan flat-timing clock-insertion spine-tracks slvt-share path-pictures metal-spacing metal-spacing-probe

# Own checks on the final netlists
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODEL = rtl/models/fakeregfile_128x64.sv
FINAL_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
FINAL_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FINAL_NETLISTS = $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST)
SCAN_BUILD ?= build/scan_flush
SCAN_LEVELS ?= slice top

scan-flush:
	mkdir -p $(SCAN_BUILD)
	$(call python_check,scripts/cell_models.py) --kit $(KIT_CELL_MODELS) --out $(SCAN_BUILD)/cells.v $(FINAL_NETLISTS)
	status=0; \
	for level in $(SCAN_LEVELS); do \
	    $(call python_check,scripts/scan_flush.py) prepare --level $$level --build $(SCAN_BUILD)/$$level \
	        --slice-netlist $(FINAL_SLICE_NETLIST) --top-netlist $(FINAL_TOP_NETLIST) --cells $(SCAN_BUILD)/cells.v \
	        --macro-model $(MACRO_MODEL) --testbench tests/scan/scan_flush_tb.sv || { status=1; continue; }; \
	    $(call simulate,$(SCAN_BUILD)/$$level/run.f,scan_flush_tb,$(SCAN_BUILD)/$$level/simulation.log,$(SIM_NETLIST)) \
	        || { status=1; tail -20 $(SCAN_BUILD)/$$level/simulation.log; }; \
	    $(call python_check,scripts/scan_flush.py) compare --build $(SCAN_BUILD)/$$level || status=1; \
	done; \
	exit $$status

# Four-state runs from X, of the RTL and of the flat top netlist with its slices
XCHECK_BUILD ?= build/xcheck
XCHECK_RTL ?= $(RTL) $(wildcard rtl/models/*.sv)
XCHECK_BENCH = tests/xcheck/xcheck_tb.sv

xcheck:
	mkdir -p $(XCHECK_BUILD)
	$(call python_check,scripts/cell_models.py) --kit $(KIT_CELL_MODELS) --out $(XCHECK_BUILD)/cells.v $(FINAL_NETLISTS)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_BUILD)/rtl.f
	printf '%s\n' $(XCHECK_BUILD)/cells.v $(PACKAGE) $(MACRO_MODEL) $(FINAL_NETLISTS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/netlist.f
	status=0; \
	for run in rtl netlist; do \
	    options=; [ $$run = netlist ] && options="$(SIM_NETLIST)"; \
	    start=$$(date +%s); \
	    $(call simulate,$(XCHECK_BUILD)/$$run.f,xcheck_tb,$(XCHECK_BUILD)/$$run.log,$$options) || status=1; \
	    grep -q '^XCHECK PASS' $(XCHECK_BUILD)/$$run.log || status=1; \
	    grep -E 'ERROR|Error|error:' $(XCHECK_BUILD)/$$run.log | head -20; \
	    echo "$$run: $$(grep -E '^xcheck:' $(XCHECK_BUILD)/$$run.log || echo 'no result'), $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$status = 0 ] && echo "xcheck PASS" || echo "xcheck FAIL"; \
	exit $$status


# The flow-state read check seen to fail: the bench on a copy of the RTL without the last-write
# bypass must stop on the assertion flow_state_read
PROBE_BUILD ?= build/bypass_probe
PROBE_TEST = +test=pairs

bypass-probe:
	rm -rf $(PROBE_BUILD)
	mkdir -p $(PROBE_BUILD)/rtl
	cp $(RTL) $(wildcard rtl/models/*.sv) $(PROBE_BUILD)/rtl/
	$(call python_check,-c) "import re, sys; \
	    path = '$(PROBE_BUILD)/rtl/spray_scoreboard.sv'; text = open(path).read(); \
	    cut = re.sub(r'end else if \(last_hit\) begin.*?end else begin', 'end else begin', text, count=1, flags=re.S); \
	    sys.exit('no last-write bypass found') if cut == text else open(path, 'w').write(cut)"
	printf '%s\n' $(addprefix $(PROBE_BUILD)/rtl/,$(notdir $(PACKAGE))) \
	    $(filter-out $(PROBE_BUILD)/rtl/$(notdir $(PACKAGE)),$(addprefix $(PROBE_BUILD)/rtl/,$(notdir $(RTL) $(wildcard rtl/models/*.sv)))) \
	    $$(cat tb/spray_tb.f) > $(PROBE_BUILD)/run.f
	$(call simulate,$(PROBE_BUILD)/run.f,spray_tb,$(PROBE_BUILD)/simulation.log,$(PROBE_TEST)); status=$$?; \
	grep -m 3 'flow_state_read' $(PROBE_BUILD)/simulation.log; \
	if [ $$status = 0 ]; then echo "bypass-probe FAIL: the run without the last-write bypass passed"; exit 1; \
	elif grep -q 'flow_state_read' $(PROBE_BUILD)/simulation.log; then echo "bypass-probe PASS: the check stopped the run"; \
	else tail -5 $(PROBE_BUILD)/simulation.log; echo "bypass-probe FAIL: the run stopped for another reason"; exit 1; fi

# The register-file access checks seen to fail: the bench on a copy of the RTL whose open request
# writes only its one bitmap word must stop on macro_write_clocked, on a copy whose transmit
# request reads no register file on macro_read_clocked, and on a copy whose read gate is always
# enabled on read_port_enabled
ACCESS_PROBE_BUILD ?= build/access_probe
ACCESS_PROBES = write read gate

access-probe:
	rm -rf $(ACCESS_PROBE_BUILD)
	failed=0; \
	for probe in $(ACCESS_PROBES); do \
	    folder=$(ACCESS_PROBE_BUILD)/$$probe; mkdir -p $$folder/rtl; \
	    cp $(RTL) $(wildcard rtl/models/*.sv) $$folder/rtl/; \
	    case $$probe in \
	        write) file=spray_path_update.sv; check=macro_write_clocked; \
	            from='= open_request | psn[7:6]'; to='= psn[7:6]';; \
	        read) file=spray_issue.sv; check=macro_read_clocked; \
	            from='issue & (head_event.is_ack | ~head_event.open)'; to='issue & head_event.is_ack';; \
	        gate) file=spray_sram.sv; check=read_port_enabled; \
	            from='.enable(read_enable),'; to='.enable(1'"'"'b1),';; \
	    esac; \
	    $(call python_check,-c) "import sys; path = sys.argv[1]; text = open(path).read(); \
	        cut = text.replace(sys.argv[2], sys.argv[3]); \
	        sys.exit('enable term not found') if text.count(sys.argv[2]) != 1 else open(path, 'w').write(cut)" \
	        $$folder/rtl/$$file "$$from" "$$to" || { failed=1; continue; }; \
	    printf '%s\n' $$folder/rtl/$(notdir $(PACKAGE)) \
	        $(filter-out %/$(notdir $(PACKAGE)),$(addprefix $$folder/rtl/,$(notdir $(RTL) $(wildcard rtl/models/*.sv)))) \
	        $$(cat tb/spray_tb.f) > $$folder/run.f; \
	    $(call simulate,$$folder/run.f,spray_tb,$$folder/simulation.log,$(PROBE_TEST)); status=$$?; \
	    grep -m 2 "$$check" $$folder/simulation.log; \
	    if [ $$status = 0 ]; then echo "$$probe: the run passed"; failed=1; \
	    elif grep -q "$$check" $$folder/simulation.log; then echo "$$probe: the check stopped the run"; \
	    else tail -5 $$folder/simulation.log; echo "$$probe: the run stopped for another reason"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "access-probe PASS" || echo "access-probe FAIL"; \
	exit $$failed

# The slice queue filled to its depth behind the dispatch's slot count, then drained in order
# under random issue stalls
QUEUE_BUILD ?= build/queue_full
QUEUE_RTL ?= $(PACKAGE) rtl/spray_reset_seen.sv rtl/spray_dispatch.sv rtl/spray_slice_queue.sv \
	rtl/spray_clock_gate.sv $(wildcard rtl/models/ICG*.sv)
QUEUE_BENCH = tests/queue/queue_full_tb.sv

queue-full queue-full-probe: SIM_THREADS = 1

queue-full:
	mkdir -p $(QUEUE_BUILD)
	printf '%s\n' $(QUEUE_RTL) $(QUEUE_BENCH) > $(QUEUE_BUILD)/run.f
	$(call simulate,$(QUEUE_BUILD)/run.f,queue_full_tb,$(QUEUE_BUILD)/simulation.log); status=$$?; \
	grep -m 8 'ERROR' $(QUEUE_BUILD)/simulation.log; grep '^queue_full:' $(QUEUE_BUILD)/simulation.log; \
	grep -q '^QUEUE FULL PASS' $(QUEUE_BUILD)/simulation.log || status=1; \
	[ $$status = 0 ] && echo "queue-full PASS" || echo "queue-full FAIL"; \
	exit $$status

# The queue test seen to fail: with a ready reserve of 7 in a copy of the package, the count can
# be checked at 7 with eight requests still to come, and the ring overflows
QUEUE_PROBE_BUILD ?= build/queue_full_probe
QUEUE_PROBE_RTL = $(addprefix $(QUEUE_PROBE_BUILD)/rtl/,$(notdir $(QUEUE_RTL)))

queue-full-probe:
	rm -rf $(QUEUE_PROBE_BUILD)
	mkdir -p $(QUEUE_PROBE_BUILD)/rtl
	cp $(QUEUE_RTL) $(QUEUE_PROBE_BUILD)/rtl/
	$(call python_check,-c) "import sys; \
	    path = '$(QUEUE_PROBE_BUILD)/rtl/$(notdir $(PACKAGE))'; text = open(path).read(); \
	    cut = text.replace('READY_RESERVE = 8;', 'READY_RESERVE = 7;'); \
	    sys.exit('no ready reserve of 8 found') if cut == text else open(path, 'w').write(cut)"
	$(MAKE) --no-print-directory queue-full QUEUE_BUILD=$(QUEUE_PROBE_BUILD) QUEUE_RTL="$(QUEUE_PROBE_RTL)"; status=$$?; \
	if [ $$status = 0 ]; then echo "queue-full-probe FAIL: the run with a reserve of 7 passed"; exit 1; \
	elif grep -q 'queue holds' $(QUEUE_PROBE_BUILD)/simulation.log; then echo "queue-full-probe PASS: the test stopped the run"; \
	else tail -5 $(QUEUE_PROBE_BUILD)/simulation.log; echo "queue-full-probe FAIL: the run stopped for another reason"; exit 1; fi

# Register read data held through the acknowledge while a counter behind it steps every cycle
READ_HOLD_BUILD ?= build/read_hold
READ_HOLD_RTL ?= rtl/spray_sync.sv rtl/spray_clock_gate.sv rtl/spray_register_access.sv \
	$(wildcard rtl/models/ICG*.sv)
READ_HOLD_BENCH = tests/registers/read_hold_tb.sv

read-hold read-hold-probe: SIM_THREADS = 1

read-hold:
	mkdir -p $(READ_HOLD_BUILD)
	printf '%s\n' $(READ_HOLD_RTL) $(READ_HOLD_BENCH) > $(READ_HOLD_BUILD)/run.f
	$(call simulate,$(READ_HOLD_BUILD)/run.f,read_hold_tb,$(READ_HOLD_BUILD)/simulation.log); status=$$?; \
	grep -m 5 'ERROR' $(READ_HOLD_BUILD)/simulation.log; grep '^read_hold:' $(READ_HOLD_BUILD)/simulation.log; \
	grep -q '^READ HOLD PASS' $(READ_HOLD_BUILD)/simulation.log || status=1; \
	[ $$status = 0 ] && echo "read-hold PASS" || echo "read-hold FAIL"; \
	exit $$status

# The read-hold test seen to fail: with the read-data gate always enabled in a copy, ack_data
# follows the counter while ack is up
READ_HOLD_PROBE_BUILD ?= build/read_hold_probe

read-hold-probe:
	rm -rf $(READ_HOLD_PROBE_BUILD)
	mkdir -p $(READ_HOLD_PROBE_BUILD)/rtl
	cp $(READ_HOLD_RTL) $(READ_HOLD_PROBE_BUILD)/rtl/
	$(call python_check,-c) "import sys; \
	    path = '$(READ_HOLD_PROBE_BUILD)/rtl/spray_register_access.sv'; text = open(path).read(); \
	    cut = text.replace('.enable(access),', '.enable(access | 1),'); \
	    sys.exit('no read-data gate enable found') if cut == text else open(path, 'w').write(cut)"
	$(MAKE) --no-print-directory read-hold READ_HOLD_BUILD=$(READ_HOLD_PROBE_BUILD) \
	    READ_HOLD_RTL="$(addprefix $(READ_HOLD_PROBE_BUILD)/rtl/,$(notdir $(READ_HOLD_RTL)))"; status=$$?; \
	if [ $$status = 0 ]; then echo "read-hold-probe FAIL: the run with the gate always enabled passed"; exit 1; \
	elif grep -q 'while ack is up' $(READ_HOLD_PROBE_BUILD)/simulation.log; then echo "read-hold-probe PASS: the test stopped the run"; \
	else tail -5 $(READ_HOLD_PROBE_BUILD)/simulation.log; echo "read-hold-probe FAIL: the run stopped for another reason"; exit 1; fi

# Flow state through the register file and its bypass legs, and the cursor rows, at every address
ROWS_BUILD ?= build/flow_rows
ROWS_RTL ?= $(PACKAGE) rtl/spray_reset_seen.sv rtl/spray_sram.sv rtl/spray_scoreboard.sv \
	rtl/spray_clock_gate.sv rtl/spray_cursor_registers.sv $(wildcard rtl/models/*.sv)
ROWS_BENCH = tests/rows/flow_rows_tb.sv

flow-rows flow-rows-probe: SIM_THREADS = 1

flow-rows:
	mkdir -p $(ROWS_BUILD)
	printf '%s\n' $(ROWS_RTL) $(ROWS_BENCH) > $(ROWS_BUILD)/run.f
	$(call simulate,$(ROWS_BUILD)/run.f,flow_rows_tb,$(ROWS_BUILD)/simulation.log); status=$$?; \
	grep -m 8 'ERROR' $(ROWS_BUILD)/simulation.log; grep '^flow_rows:' $(ROWS_BUILD)/simulation.log; \
	grep -q '^FLOW ROWS PASS' $(ROWS_BUILD)/simulation.log || status=1; \
	[ $$status = 0 ] && echo "flow-rows PASS" || echo "flow-rows FAIL"; \
	exit $$status

# The rows test seen to fail on a copy of the RTL for each mutant, and pass only if it fails on all
ROWS_PROBE_BUILD ?= build/flow_rows_probe
ROWS_MUTANTS = state_bit guard_bit guard_leg row_address row_enable row_clock stored_bit wb_valid

flow-rows-probe:
	rm -rf $(ROWS_PROBE_BUILD)
	failed=0; \
	for mutant in $(ROWS_MUTANTS); do \
	    folder=$(ROWS_PROBE_BUILD)/$$mutant; \
	    mkdir -p $$folder/rtl; cp $(ROWS_RTL) $$folder/rtl/; \
	    $(call python_check,scripts/flow_rows_mutant.py) $$mutant $$folder/rtl || { failed=1; continue; }; \
	    $(MAKE) --no-print-directory flow-rows ROWS_BUILD=$$folder \
	        ROWS_RTL="$(addprefix $$folder/rtl/,$(notdir $(ROWS_RTL)))" > $$folder/make.log 2>&1; status=$$?; \
	    if [ $$status = 0 ]; then echo "$$mutant: the test passed"; failed=1; \
	    elif grep -q '^FLOW ROWS FAIL' $$folder/simulation.log && grep -q 'flow_rows_tb.sv:[0-9]*: \(flow\|cursor\) [0-9]' $$folder/simulation.log; then \
	        echo "$$mutant: caught, $$(grep -m 1 -o '[0-9]* errors' $$folder/simulation.log)"; \
	        grep -m 1 'flow_rows_tb.sv:[0-9]*: \(flow\|cursor\) [0-9]' $$folder/simulation.log; \
	    else echo "$$mutant: the run stopped for another reason"; tail -5 $$folder/simulation.log; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "flow-rows-probe PASS" || echo "flow-rows-probe FAIL"; \
	exit $$failed

# The bench's runs with a trace of every port, on a reference commit's RTL and on this tree's,
# both with this tree's bench, compared line by line. The reference is release 1.7, and
# tests/ports/release_1_8.txt lists the runs in which release 1.8's mend acts.
TRACE_REF ?= d9e8fbb
TRACE_REF_PATCH ?=
TRACE_TREE ?= .
TRACE_BUILD ?= build/port_trace
TRACE_MODULE = tests/ports/port_trace.sv
# The bench files of each side, and the runs where a change of function acts (empty: none)
TRACE_REFERENCE_BENCH ?= .
TRACE_BENCH_TREE ?= .
TRACE_CHANGED ?= tests/ports/release_1_8.txt
# A run of the simulator keeps two threads busy even at one simulation thread, so one run at a
# time keeps within three threads. TRACE_JOBS can go up to 3 on a machine with cores to spare.
TRACE_JOBS ?= 1

port-trace port-trace-probe: SIM_THREADS = 1

port-trace:
	rm -rf $(TRACE_BUILD)
	mkdir -p $(TRACE_BUILD)/source
	git archive -o $(TRACE_BUILD)/source.tar $(TRACE_REF) rtl designs tb
	tar -xf $(TRACE_BUILD)/source.tar -C $(TRACE_BUILD)/source
	$(if $(TRACE_REF_PATCH),patch -d $(TRACE_BUILD)/source -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(TRACE_REF_PATCH))
	$(call python_check,scripts/port_trace.py) prepare --reference $(TRACE_BUILD)/source --tree $(TRACE_TREE) \
	    --module $(TRACE_MODULE) --build $(TRACE_BUILD) --reference-bench $(TRACE_REFERENCE_BENCH) --tree-bench $(TRACE_BENCH_TREE)
	start=$$(date +%s); \
	xargs -P $(TRACE_JOBS) -L 1 sh -c 'side=$$0 run=$$1; shift; \
	    $(call simulate,$(TRACE_BUILD)/$$side.f,spray_tb,$(TRACE_BUILD)/$$side/$$run.log,$$* +trace=$(TRACE_BUILD)/$$side/$$run.txt); \
	    echo $$? > $(TRACE_BUILD)/$$side/$$run.status' < $(TRACE_BUILD)/jobs.txt; \
	$(call python_check,scripts/port_trace.py) compare --build $(TRACE_BUILD) --label "$(TRACE_REF)$(if $(TRACE_REF_PATCH), with $(TRACE_REF_PATCH))" \
	    $(if $(TRACE_CHANGED),--changed $(TRACE_CHANGED)); status=$$?; \
	echo "port-trace: $$(wc -l < $(TRACE_BUILD)/jobs.txt) runs in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The comparison seen to fail: with a ready reserve of 12 at a queue depth of 16, a copy of the RTL
# takes ready away once a slice owes four events instead of eight
TRACE_PROBE_BUILD ?= build/port_trace_probe

port-trace-probe:
	rm -rf $(TRACE_PROBE_BUILD)
	mkdir -p $(TRACE_PROBE_BUILD)/tree
	cp -r rtl designs $(TRACE_PROBE_BUILD)/tree/
	$(call python_check,-c) "import sys; \
	    path = '$(TRACE_PROBE_BUILD)/tree/$(PACKAGE)'; text = open(path).read(); \
	    cut = text.replace('READY_RESERVE = 8;', 'READY_RESERVE = 12;'); \
	    sys.exit('no ready reserve of 8 found') if cut == text else open(path, 'w').write(cut)"
	$(MAKE) --no-print-directory port-trace TRACE_TREE=$(TRACE_PROBE_BUILD)/tree TRACE_BUILD=$(TRACE_PROBE_BUILD)/runs \
	    > $(TRACE_PROBE_BUILD)/make.log 2>&1; status=$$?; \
	grep -E '^[a-z0-9.]+: (equal|FAIL)|^port-trace' $(TRACE_PROBE_BUILD)/make.log; \
	if [ $$status = 0 ]; then echo "port-trace-probe FAIL: the traces with a reserve of 12 were equal"; exit 1; \
	elif grep -q ': FAIL, .*differs at line' $(TRACE_PROBE_BUILD)/make.log; then \
	    echo "port-trace-probe PASS: $$(grep -c 'differs at line' $(TRACE_PROBE_BUILD)/make.log) traces differ"; \
	else tail -5 $(TRACE_PROBE_BUILD)/make.log; echo "port-trace-probe FAIL: the comparison stopped for another reason"; exit 1; fi

# Traffic on the final netlists after random bits were shifted through every chain and both resets,
# with its port trace compared to the same run from X
SHIFT_BUILD ?= build/shift_traffic
SHIFT_BENCH ?= tests/shift/shift_traffic_tb.sv
SHIFT_BENCH_FILES = tb/spray_model.sv tb/spray_traffic.sv
SHIFT_SEED = 1
SHIFT_RESETS = together

shift-traffic:
	rm -rf $(SHIFT_BUILD)
	mkdir -p $(SHIFT_BUILD)
	$(call python_check,scripts/cell_models.py) --kit $(KIT_CELL_MODELS) --out $(SHIFT_BUILD)/cells.v $(FINAL_NETLISTS)
	$(call python_check,scripts/shift_traffic.py) prepare --build $(SHIFT_BUILD) --slice-netlist $(FINAL_SLICE_NETLIST) \
	    --top-netlist $(FINAL_TOP_NETLIST) --cells $(SHIFT_BUILD)/cells.v --package $(PACKAGE) --macro-model $(MACRO_MODEL) \
	    --bench-files $(SHIFT_BENCH_FILES) --trace-module $(TRACE_MODULE) --bench $(SHIFT_BENCH) --seed $(SHIFT_SEED) \
	    --resets $(SHIFT_RESETS)
	start=$$(date +%s); \
	for run in reference shift; do \
	    $(call simulate,$(SHIFT_BUILD)/$$run.f,shift_traffic_tb,$(SHIFT_BUILD)/$$run/simulation.log,$(SIM_NETLIST)); \
	    echo $$? > $(SHIFT_BUILD)/$$run/status; \
	done; \
	$(call python_check,scripts/shift_traffic.py) compare --build $(SHIFT_BUILD); status=$$?; \
	echo "shift-traffic: 2 runs in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The comparison seen to fail: one copy of the bench leaves out the core reset after the shift and
# another the register reset. Each must end on a trace that differs while its run from X passes.
SHIFT_PROBE_BUILD ?= build/shift_traffic_probe
SHIFT_PROBES = rst_n reg_rst_n

shift-traffic-probe:
	rm -rf $(SHIFT_PROBE_BUILD)
	failed=0; \
	for reset in $(SHIFT_PROBES); do \
	    folder=$(SHIFT_PROBE_BUILD)/$$reset; mkdir -p $$folder; \
	    $(call python_check,-c) "import re, sys; source, path, reset = sys.argv[1:]; text = open(source).read(); \
	        cut, count = re.subn(r'^(\s*)' + reset + r' = 1.b0;$$', r'\g<1>' + reset + ' = shifted;', text, flags=re.M); \
	        sys.exit(reset + ' is not asserted exactly once') if count != 1 else open(path, 'w').write(cut)" \
	        $(SHIFT_BENCH) $$folder/$(notdir $(SHIFT_BENCH)) $$reset || { failed=1; continue; }; \
	    $(MAKE) --no-print-directory shift-traffic SHIFT_BUILD=$$folder/runs SHIFT_BENCH=$$folder/$(notdir $(SHIFT_BENCH)) \
	        > $$folder/make.log 2>&1; status=$$?; \
	    if [ $$status = 0 ]; then echo "$$reset: the traces were equal"; failed=1; \
	    elif grep -q '^shift-traffic FAIL: .*reference run' $$folder/make.log; then \
	        grep '^shift-traffic FAIL' $$folder/make.log; echo "$$reset: the run from X did not pass"; failed=1; \
	    elif grep -q '^shift-traffic FAIL: .*traces of .* differ at line' $$folder/make.log; then \
	        echo "$$reset: caught, $$(grep -o 'traces of .* differ at line.*' $$folder/make.log)"; \
	    else tail -5 $$folder/make.log; echo "$$reset: the comparison stopped for another reason"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "shift-traffic-probe PASS" || echo "shift-traffic-probe FAIL"; \
	exit $$failed

# The spare count seen to fail: the slice's finish stage on a copy of its database without one spare
# NAND2 must stop, once on the check against the placement record and once, with the record
# line gone too, on the count by kind
SPARES_PROBE_BUILD ?= build/spares_probe
SPARES_PROBE_CELL = spare_g07_nand2_1

spares-probe: $(SLICE_BUILD)/eco.odb
	rm -rf $(SPARES_PROBE_BUILD)
	failed=0; \
	for case in record count; do \
	    folder=$(SPARES_PROBE_BUILD)/$$case; mkdir -p $$folder/reports $$folder/logs; \
	    cp $(SLICE_BUILD)/eco.odb $$folder/; \
	    grep -v "^$(SPARES_PROBE_CELL) " $(SLICE_BUILD)/reports/spares_placed.txt > $$folder/reports/spares_placed.txt; \
	    [ $$case = record ] && cp $(SLICE_BUILD)/reports/spares_placed.txt $$folder/reports/; \
	    PROBE_ODB=$$folder/eco.odb PROBE_CELL=$(SPARES_PROBE_CELL) \
	        $(PNR) -exit -no_splash -threads 1 scripts/spares_probe.tcl > $$folder/logs/probe.log 2>&1 || { failed=1; continue; }; \
	    SLICE_BUILD=$$folder $(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/slice/finish.tcl > $$folder/logs/finish.log 2>&1; status=$$?; \
	    case $$case in record) check="$(SPARES_PROBE_CELL) is gone";; count) check="^nand2 .* FAIL$$";; esac; \
	    if [ $$status = 0 ]; then echo "$$case: the finish stage passed"; failed=1; \
	    elif grep -q "$$check" $$folder/logs/finish.log; then echo "$$case: the finish stage stopped"; grep -m 2 -E "$$check|^Error" $$folder/logs/finish.log; \
	    else tail -5 $$folder/logs/finish.log; echo "$$case: the finish stage stopped for another reason"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "spares-probe PASS" || echo "spares-probe FAIL"; \
	exit $$failed

# Directed tests of faults on spray_top, one target each and faults for all eight: five of
# release 1.5, two of release 1.6 and one of release 1.7 (d9e8fbb). Each fails on an RTL with its
# fault and passes on one without it. FAULT_RTL_DIR runs them on the rtl/ folder of another tree.
FAULT_RTL_DIR ?= rtl
FAULT_RTL = $(FAULT_RTL_DIR)/spray_pkg.sv $(filter-out %/spray_pkg.sv,$(sort $(wildcard $(FAULT_RTL_DIR)/*.sv))) \
	$(sort $(wildcard $(FAULT_RTL_DIR)/models/*.sv))
FAULT_BUILD ?= build/faults
FAULT_TESTS_1_5 = read-reset spread-rate retx-route fallback reset-take
FAULT_TESTS_1_6 = trim-route full-quarantine
FAULT_TESTS_1_7 = late-original
FAULT_TESTS = $(FAULT_TESTS_1_5) $(FAULT_TESTS_1_6) $(FAULT_TESTS_1_7)
# The clk edges after the fall of rst_n from which ready, and every result valid, must be low
FAULT_READY_EDGE ?= 4
FAULT_VALID_EDGE ?= 4

fault-read-reset: FAULT_BENCH = read_reset_tb
fault-read-reset: FAULT_TAG = READ RESET
fault-spread-rate: FAULT_BENCH = spread_rate_tb
fault-spread-rate: FAULT_TAG = SPREAD RATE
fault-retx-route: FAULT_BENCH = retx_route_tb
fault-retx-route: FAULT_TAG = RETX ROUTE
fault-fallback: FAULT_BENCH = fallback_tb
fault-fallback: FAULT_TAG = FALLBACK
fault-reset-take: FAULT_BENCH = reset_take_tb
fault-reset-take: FAULT_TAG = RESET TAKE
fault-reset-take: FAULT_OPTIONS = +ready_edge=$(FAULT_READY_EDGE) +valid_edge=$(FAULT_VALID_EDGE)
fault-trim-route: FAULT_BENCH = trim_route_tb
fault-trim-route: FAULT_TAG = TRIM ROUTE
fault-full-quarantine: FAULT_BENCH = full_quarantine_tb
fault-full-quarantine: FAULT_TAG = FULL QUARANTINE
fault-late-original: FAULT_BENCH = late_original_tb
fault-late-original: FAULT_TAG = LATE ORIGINAL

$(addprefix fault-,$(FAULT_TESTS)): SIM_THREADS = 1

$(addprefix fault-,$(FAULT_TESTS)): fault-%:
	mkdir -p $(FAULT_BUILD)/$*
	printf '%s\n' +incdir+tests/faults $(FAULT_RTL) tests/faults/$(FAULT_BENCH).sv > $(FAULT_BUILD)/$*/run.f
	start=$$(date +%s); \
	$(call simulate,$(FAULT_BUILD)/$*/run.f,$(FAULT_BENCH),$(FAULT_BUILD)/$*/simulation.log,$(FAULT_OPTIONS)); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^$(FAULT_BENCH:_tb=):|ERROR|FATAL' $(FAULT_BUILD)/$*/simulation.log | head -40; \
	grep -q '^$(FAULT_TAG) PASS' $(FAULT_BUILD)/$*/simulation.log || status=1; \
	[ $$status = 0 ] && echo "fault-$* PASS ($$seconds s, $(FAULT_RTL_DIR))" || echo "fault-$* FAIL ($$seconds s, $(FAULT_RTL_DIR))"; \
	exit $$status

FAULT_LIST ?= $(FAULT_TESTS)

faults:
	mkdir -p $(FAULT_BUILD)
	failed=0; \
	for test in $(FAULT_LIST); do \
	    $(MAKE) --no-print-directory fault-$$test FAULT_RTL_DIR=$(FAULT_RTL_DIR) FAULT_BUILD=$(FAULT_BUILD) \
	        > $(FAULT_BUILD)/$$test.make.log 2>&1 || failed=1; \
	    grep -E '^fault-[a-z-]+ (PASS|FAIL)' $(FAULT_BUILD)/$$test.make.log || tail -3 $(FAULT_BUILD)/$$test.make.log; \
	done; \
	exit $$failed

# The tests seen to fail: each of them on the RTL of the release with its fault, release 1.5
# (476ea5f) for the first five, release 1.6 (3b9a78b) for the next two and release 1.7 (d9e8fbb)
# for the last
FAULT_PROBE_BUILD ?= build/faults_probe
FAULT_PROBE_REFS = 476ea5f:$(subst $(space),+,$(FAULT_TESTS_1_5)) 3b9a78b:$(subst $(space),+,$(FAULT_TESTS_1_6)) \
	d9e8fbb:$(subst $(space),+,$(FAULT_TESTS_1_7))
space := $(subst ,, )

faults-probe:
	rm -rf $(FAULT_PROBE_BUILD)
	failed=0; \
	for entry in $(FAULT_PROBE_REFS); do \
	    ref=$${entry%%:*}; tests=$$(echo $${entry#*:} | tr + ' '); \
	    mkdir -p $(FAULT_PROBE_BUILD)/$$ref/source; \
	    git archive $$ref rtl | tar -x -C $(FAULT_PROBE_BUILD)/$$ref/source; \
	    $(MAKE) --no-print-directory faults FAULT_RTL_DIR=$(FAULT_PROBE_BUILD)/$$ref/source/rtl \
	        FAULT_BUILD=$(FAULT_PROBE_BUILD)/$$ref/runs FAULT_LIST="$$tests" > $(FAULT_PROBE_BUILD)/$$ref.make.log 2>&1; \
	    grep -E '^fault-[a-z-]+ (PASS|FAIL)' $(FAULT_PROBE_BUILD)/$$ref.make.log; \
	    for test in $$tests; do \
	        grep -q "^fault-$$test FAIL" $(FAULT_PROBE_BUILD)/$$ref.make.log || { echo "fault-$$test did not fail on $$ref"; failed=1; }; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "faults-probe PASS: all $(words $(FAULT_TESTS)) tests failed on the RTL with their fault"; \
	else echo "faults-probe FAIL"; exit 1; fi

.PHONY: faults faults-probe $(addprefix fault-,$(FAULT_TESTS))

# Directed tests of mutants that the bench left alive: the count held at 63 that raised doubt in
# release 1.7's path updater, stage 1 of the decision reservation at issue in slice 0, three in the
# update stage's write-back source (the quarantine release from cum_psn with its bit 5 and 4 term
# inverted, bit 1 of the reorder point stuck at 1 in its distance from the old floor, and the
# quarantine check of reroute candidate 6 inverted in slice 7), and path 0's match of reroute
# candidate 1 inverted in the held read data's source of slice 3. They run on FAULT_RTL_DIR.
MUTANT_BUILD ?= build/mutants
MUTANT_TESTS = held-top transmit-pending released-cum reorder-floor candidate-quarantine held-candidate

mutant-held-top: MUTANT_BENCH = held_top_tb
mutant-held-top: MUTANT_TAG = HELD TOP
mutant-transmit-pending: MUTANT_BENCH = transmit_pending_tb
mutant-transmit-pending: MUTANT_TAG = TRANSMIT PENDING
mutant-released-cum: MUTANT_BENCH = released_cum_tb
mutant-released-cum: MUTANT_TAG = RELEASED CUM
mutant-reorder-floor: MUTANT_BENCH = reorder_floor_tb
mutant-reorder-floor: MUTANT_TAG = REORDER FLOOR
mutant-candidate-quarantine: MUTANT_BENCH = candidate_quarantine_tb
mutant-candidate-quarantine: MUTANT_TAG = CANDIDATE QUARANTINE
mutant-held-candidate: MUTANT_BENCH = held_candidate_tb
mutant-held-candidate: MUTANT_TAG = HELD CANDIDATE

$(addprefix mutant-,$(MUTANT_TESTS)): SIM_THREADS = 1

$(addprefix mutant-,$(MUTANT_TESTS)): mutant-%:
	mkdir -p $(MUTANT_BUILD)/$*
	printf '%s\n' +incdir+tests/faults $(FAULT_RTL) tests/mutants/$(MUTANT_BENCH).sv > $(MUTANT_BUILD)/$*/run.f
	start=$$(date +%s); \
	$(call simulate,$(MUTANT_BUILD)/$*/run.f,$(MUTANT_BENCH),$(MUTANT_BUILD)/$*/simulation.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^$(MUTANT_BENCH:_tb=):|ERROR|FATAL' $(MUTANT_BUILD)/$*/simulation.log | head -40; \
	grep -q '^$(MUTANT_TAG) PASS' $(MUTANT_BUILD)/$*/simulation.log || status=1; \
	[ $$status = 0 ] && echo "mutant-$* PASS ($$seconds s, $(FAULT_RTL_DIR))" || echo "mutant-$* FAIL ($$seconds s, $(FAULT_RTL_DIR))"; \
	exit $$status

# Each test must print its own FAIL on a copy of the RTL with its mutant: release 1.7's (d9e8fbb)
# for held-top, since doubt left the path updater after it, and rtl/ for the others. A mutant that
# acts in only some instances gets a parameter MUTATE in the copy, passed down the hierarchy and set
# on those instances alone. The update source mutants act in the write-back source (g_source[2]),
# but held-candidate's acts in the held read data's source (g_source[0]). The transmit-pending,
# candidate-quarantine and held-candidate mutants act in one slice each, whose number follows the
# test in MUTANT_SLICE_TESTS, and because spray_slice takes its number on a port, spray_top sets
# MUTATE on that slice's instance. A copy whose edit did not apply, or a test that stops before its
# verdict, fails the probe.
MUTANT_PROBE_BUILD ?= build/mutants_probe
MUTANT_HELD_TOP_REF = d9e8fbb
MUTANT_SOURCE_TESTS = released-cum reorder-floor
MUTANT_SLICE_TESTS = transmit-pending:0 candidate-quarantine:7 held-candidate:3

# $(call mutant_applied,TEST,FILE,LINES,TEXT) fails unless the copy's FILE differs from rtl/ in
# LINES lines and contains TEXT
mutant_applied = [ $$(diff rtl/$(2) $(MUTANT_PROBE_BUILD)/$(1)/rtl/$(2) | grep -c "^>") = $(3) ] && \
	grep -qF "$(4)" $(MUTANT_PROBE_BUILD)/$(1)/rtl/$(2) || \
	{ echo "mutants-probe FAIL: the $(1) mutant was not applied to $(2)"; exit 1; }

mutants-probe:
	rm -rf $(MUTANT_PROBE_BUILD)
	mkdir -p $(MUTANT_PROBE_BUILD)/held-top/base
	git archive $(MUTANT_HELD_TOP_REF) rtl | tar -x -C $(MUTANT_PROBE_BUILD)/held-top/base
	cp -r $(MUTANT_PROBE_BUILD)/held-top/base/rtl $(MUTANT_PROBE_BUILD)/held-top/rtl
	sed -i -e "s/assign held_at_top\[other\] = increment & inflight_down == '1;/assign held_at_top[other] = 1'b0;/" \
	    $(MUTANT_PROBE_BUILD)/held-top/rtl/spray_path_update.sv
	[ $$(diff $(MUTANT_PROBE_BUILD)/held-top/base/rtl/spray_path_update.sv $(MUTANT_PROBE_BUILD)/held-top/rtl/spray_path_update.sv | grep -c "^>") = 1 ] && \
	    grep -q "assign held_at_top\[other\] = 1'b0;" $(MUTANT_PROBE_BUILD)/held-top/rtl/spray_path_update.sv || \
	    { echo "mutants-probe FAIL: the held-top mutant was not applied"; exit 1; }
	for entry in $(MUTANT_SLICE_TESTS); do \
	    test=$${entry%:*}; slice=$${entry#*:}; \
	    mkdir -p $(MUTANT_PROBE_BUILD)/$$test; \
	    cp -r rtl $(MUTANT_PROBE_BUILD)/$$test/rtl; \
	    sed -i -e "s/^  spray_slice u_slice$$slice ($$/  spray_slice #(.MUTATE(1)) u_slice$$slice (/" \
	        $(MUTANT_PROBE_BUILD)/$$test/rtl/spray_top.sv; \
	    sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" $(MUTANT_PROBE_BUILD)/$$test/rtl/spray_slice.sv; \
	    $(call mutant_applied,$$test,spray_top.sv,1,spray_slice #(.MUTATE(1)) u_slice$$slice); \
	done
	sed -i -e "s/^  spray_issue u_issue ($$/  spray_issue #(.MUTATE(MUTATE)) u_issue (/" \
	    $(MUTANT_PROBE_BUILD)/transmit-pending/rtl/spray_slice.sv
	sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" \
	    -e "s/transmit_pending + 4'(transmit_stages\[stage\]);/transmit_pending + 4'(MUTATE \&\& stage == 1 ? !transmit_stages[stage] : transmit_stages[stage]);/" \
	    $(MUTANT_PROBE_BUILD)/transmit-pending/rtl/spray_issue.sv
	$(call mutant_applied,transmit-pending,spray_slice.sv,2,spray_issue #(.MUTATE(MUTATE)) u_issue)
	$(call mutant_applied,transmit-pending,spray_issue.sv,2,4'(MUTATE && stage == 1 ? !transmit_stages[stage] : transmit_stages[stage]);)
	sed -i -e "s/^  spray_path_update u_path_update ($$/  spray_path_update #(.MUTATE(MUTATE)) u_path_update (/" \
	    $(MUTANT_PROBE_BUILD)/candidate-quarantine/rtl/spray_slice.sv
	sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" \
	    -e "s/spray_update_source u_source (/spray_update_source #(.MUTATE(MUTATE \&\& source == 2)) u_source (/" \
	    $(MUTANT_PROBE_BUILD)/candidate-quarantine/rtl/spray_path_update.sv
	sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" \
	    -e "s/assign quarantined = guard.quarantine\[offset\[candidate\]\[5:2\]\];/assign quarantined = guard.quarantine[offset[candidate][5:2]] ^ (MUTATE \&\& candidate == 6);/" \
	    $(MUTANT_PROBE_BUILD)/candidate-quarantine/rtl/spray_update_source.sv
	$(call mutant_applied,candidate-quarantine,spray_slice.sv,2,spray_path_update #(.MUTATE(MUTATE)) u_path_update)
	$(call mutant_applied,candidate-quarantine,spray_path_update.sv,2,spray_update_source #(.MUTATE(MUTATE && source == 2)) u_source)
	$(call mutant_applied,candidate-quarantine,spray_update_source.sv,2,guard.quarantine[offset[candidate][5:2]] ^ (MUTATE && candidate == 6);)
	sed -i -e "s/^  spray_path_update u_path_update ($$/  spray_path_update #(.MUTATE(MUTATE)) u_path_update (/" \
	    $(MUTANT_PROBE_BUILD)/held-candidate/rtl/spray_slice.sv
	sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" \
	    -e "s/spray_update_source u_source (/spray_update_source #(.MUTATE(MUTATE \&\& source == 0)) u_source (/" \
	    $(MUTANT_PROBE_BUILD)/held-candidate/rtl/spray_path_update.sv
	sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" \
	    -e "s/assign held\[candidate\] = match != '0;/assign held[candidate] = (match ^ PATHS'(MUTATE \&\& candidate == 1)) != '0;/" \
	    $(MUTANT_PROBE_BUILD)/held-candidate/rtl/spray_update_source.sv
	$(call mutant_applied,held-candidate,spray_slice.sv,2,spray_path_update #(.MUTATE(MUTATE)) u_path_update)
	$(call mutant_applied,held-candidate,spray_path_update.sv,2,spray_update_source #(.MUTATE(MUTATE && source == 0)) u_source)
	$(call mutant_applied,held-candidate,spray_update_source.sv,2,(match ^ PATHS'(MUTATE && candidate == 1)) != '0;)
	for test in $(MUTANT_SOURCE_TESTS); do \
	    mkdir -p $(MUTANT_PROBE_BUILD)/$$test; \
	    cp -r rtl $(MUTANT_PROBE_BUILD)/$$test/rtl; \
	    sed -i -e "s/^($$/#(parameter bit MUTATE = 0) (/" $(MUTANT_PROBE_BUILD)/$$test/rtl/spray_update_source.sv; \
	    sed -i -e "s/spray_update_source u_source (/spray_update_source #(.MUTATE(source == 2)) u_source (/" \
	        $(MUTANT_PROBE_BUILD)/$$test/rtl/spray_path_update.sv; \
	    $(call mutant_applied,$$test,spray_path_update.sv,1,spray_update_source #(.MUTATE(source == 2)) u_source); \
	done
	sed -i -e "s/assign released_cum = base_from_cum\[6\] & ~(base_from_cum\[5\] & base_from_cum\[4\]);/assign released_cum = base_from_cum[6] \& (MUTATE ^ ~(base_from_cum[5] \& base_from_cum[4]));/" \
	    $(MUTANT_PROBE_BUILD)/released-cum/rtl/spray_update_source.sv
	sed -i -e "s/assign reorder_from_floor = reorder_point - floor;/assign reorder_from_floor = (MUTATE ? reorder_point | 12'd2 : reorder_point) - floor;/" \
	    $(MUTANT_PROBE_BUILD)/reorder-floor/rtl/spray_update_source.sv
	$(call mutant_applied,released-cum,spray_update_source.sv,2,(MUTATE ^ ~(base_from_cum[5] & base_from_cum[4]));)
	$(call mutant_applied,reorder-floor,spray_update_source.sv,2,(MUTATE ? reorder_point | 12'd2 : reorder_point) - floor;)
	failed=0; \
	for test in $(MUTANT_TESTS); do \
	    $(MAKE) --no-print-directory mutant-$$test FAULT_RTL_DIR=$(MUTANT_PROBE_BUILD)/$$test/rtl \
	        MUTANT_BUILD=$(MUTANT_PROBE_BUILD)/$$test/runs > $(MUTANT_PROBE_BUILD)/$$test.make.log 2>&1; \
	    grep -E '^mutant-[a-z-]+ (PASS|FAIL)' $(MUTANT_PROBE_BUILD)/$$test.make.log || tail -3 $(MUTANT_PROBE_BUILD)/$$test.make.log; \
	    grep -q "^mutant-$$test FAIL" $(MUTANT_PROBE_BUILD)/$$test.make.log && \
	        grep -qE "^[A-Z ]+ FAIL$$" $(MUTANT_PROBE_BUILD)/$$test/runs/$$test/simulation.log || \
	        { echo "mutant-$$test did not reach its own FAIL on its mutant"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "mutants-probe PASS: all $(words $(MUTANT_TESTS)) tests failed on their mutant"; \
	else echo "mutants-probe FAIL"; exit 1; fi

.PHONY: mutants-probe $(addprefix mutant-,$(MUTANT_TESTS))

.PHONY: spares-probe scan-flush xcheck bypass-probe access-probe queue-full queue-full-probe flow-rows flow-rows-probe \
	read-hold read-hold-probe \
	port-trace port-trace-probe shift-traffic shift-traffic-probe

# Cell counts
count:
	@for file in $(SLICE_BUILD)/reports/synth_count.txt $(TOP_BUILD)/reports/synth_count.txt \
	             $(SLICE_BUILD)/reports/floorplan_count.txt $(SLICE_BUILD)/reports/place_count.txt; do \
	    if [ -f $$file ]; then echo "$$file"; cat $$file; echo; fi; \
	done

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice finish-slice views-slice synth-top count

# Protocol models, run outside CI
model:
	$(MAKE) -C model

# Continuous integration: the bench with its coverage and mutants at both levels at 1 GHz, the bench
# alone at 850 MHz (the same RTL, whose runs count cycles), the directed fault tests, the slice
# through placement with its own checks and the equivalence proof, and the early sign-off of both
# levels.
CI_OUT = build/ci
CI_LOGS = $(CI_OUT)/logs

# Threads of each part, at most 12 at a time
CI_FUNCTION_JOBS = 4
CI_SLICE_BUILD_THREADS = 4
CI_SLICE_EARLY_JOBS = 2
CI_CHECK_THREADS = 1

# $(call ci_part,PART,TARGETS,THREADS) makes the targets on that many threads
# into the part's own log, prints its verdict and time, and the log's tail if
# it failed
ci_part = start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) SYNTH_THREADS=$(3) PNR_THREADS=$(3) EQUIV_THREADS=$(3) \
	    CHECK_THREADS=$(3) CI_SIGNOFF_JOBS=$(3) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	[ $$status = 0 ] && verdict=passed || verdict=FAILED; \
	echo "ci: $(1) $$verdict in $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"; \
	[ $$status = 0 ] || { tail -40 $(CI_LOGS)/$(1).log; false; }

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory -k -j 3 ci-lane-top ci-lane-grade ci-lane-slice

# Three lanes of four threads. The top's function run has a lane; the second runs the 850 MHz
# benches, the fault tests and the mutant tests; the third builds the placed slice, runs the slice's early sign-off
# beside its own checks and the top's synthesis and early sign-off, whose audits leave little for
# more threads to do, and then the slice's function run. A failed placement skips only the parts
# that need it.
ci-lane-top:
	@$(call ci_part,top_function,ci-function-top,$(CI_FUNCTION_JOBS))

ci-lane-grade:
	@failed=0; \
	{ $(call ci_part,top_bench_850mhz,ci-grade-top,$(CI_FUNCTION_JOBS)); } || failed=1; \
	{ $(call ci_part,slice_bench_850mhz,ci-grade-slice,$(CI_FUNCTION_JOBS)); } || failed=1; \
	{ $(call ci_part,faults,faults $(addprefix mutant-,$(MUTANT_TESTS)),1); } || failed=1; \
	exit $$failed

ci-lane-slice:
	@failed=0; \
	if { $(call ci_part,slice_place,place-slice,$(CI_SLICE_BUILD_THREADS)); }; then \
	    { $(call ci_part,slice_early,ci-early-slice,$(CI_SLICE_EARLY_JOBS)); } & early=$$!; \
	    { $(call ci_part,slice_checks,ci-slice,$(CI_CHECK_THREADS)); } || failed=1; \
	    { $(call ci_part,top_early,ci-early-top,$(CI_CHECK_THREADS)); } || failed=1; \
	    wait $$early || failed=1; \
	else failed=1; fi; \
	{ $(call ci_part,slice_function,ci-function-slice,$(CI_FUNCTION_JOBS)); } || failed=1; \
	exit $$failed

# Parts, also run alone
CI_SIGNOFF_JOBS = 4
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_GRADE_CHECKS = lock,design,bench

ci-function: ci-function-slice ci-function-top

ci-function-slice:
	signoff run signoff/spray_slice_1ghz.toml -j $(CI_SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/slice_function

ci-function-top:
	signoff run signoff/spray_top_1ghz.toml -j $(CI_SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/top_function

# The 850 MHz grade's configurations, which judge the same RTL
ci-grade: ci-grade-slice ci-grade-top

ci-grade-slice:
	signoff run signoff/spray_slice.toml -j $(CI_SIGNOFF_JOBS) --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/slice_850mhz

ci-grade-top:
	signoff run signoff/spray_top.toml -j $(CI_SIGNOFF_JOBS) --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/top_850mhz

ci-slice: $(SLICE_BUILD)/place.odb
	$(MAKE) check-placed-slice
	$(MAKE) metal-spacing-probe
	$(MAKE) equiv-slice
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE_BUILD)/place.def $(call open_check,scripts/check_floorplan.tcl)

ci-early: ci-early-slice ci-early-top

ci-early-slice: $(SLICE_BUILD)/place.odb
	signoff run signoff/spray_slice_1ghz.toml -j $(CI_SIGNOFF_JOBS) --early $(SLICE_BUILD)/place.def --out $(CI_OUT)/slice_early

ci-early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/spray_top_1ghz.toml -j $(CI_SIGNOFF_JOBS) --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top_early

.PHONY: model ci ci-lane-top ci-lane-grade ci-lane-slice ci-function ci-function-slice ci-function-top \
	ci-grade ci-grade-slice ci-grade-top \
	ci-slice ci-early ci-early-slice ci-early-top

# Hand-off views of both levels, from the layouts that make signoff leaves in build/
HANDOFF = build/handoff
HANDOFF_SLICE = $(SLICE_BUILD)
HANDOFF_TOP = $(TOP_BUILD)
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/views
HANDOFF_CORNERS = slow typical fast
# func_1ghz is mode func at the 1 GHz grade, with constraints/spray_<level>_1ghz.func.sdc
HANDOFF_MODES = func func_1ghz shift
handoff_sdc = constraints/spray_$$0.$$1.sdc; [ $$1 = func_1ghz ] && sdc=constraints/spray_$$0_1ghz.func.sdc
HANDOFF_LEVELS = slice top
# Timing sessions of the hand-off run four at a time, one thread each, and those of the whole die
# two at a time, since each takes about 6.5 GB.
HANDOFF_JOBS = 4
HANDOFF_FLAT_JOBS = 2
# The sessions find the layouts through SLICE_BUILD and TOP_BUILD, and the flat ones the slice's
# netlist through SLICE_NETLIST, which the Makefile exports as the release's.
handoff_layouts = SLICE_BUILD=$(HANDOFF_SLICE) TOP_BUILD=$(HANDOFF_TOP) SLICE_NETLIST=$(HANDOFF_SLICE)/final.v
handoff_session = $(handoff_layouts) $(OPENROAD) -exit -no_splash -threads 1 $(1)
handoff_timer = $(handoff_layouts) $(STA) -exit -no_splash -threads 1 $(1)
TOP_VIEWS = $(TOP_BUILD)/views
export SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/spray_slice_typical.lib

views-top: $(TOP_VIEWS)/spray_top.lef

# Each mode and corner's timing model in a session of its own; the slow func one also writes the
# abstract, so it comes last.
$(TOP_VIEWS)/spray_top.lef: $(TOP_BUILD)/final.gds $(SLICE_BUILD)/views/spray_slice.lef flow/top/views.tcl $(TOP_FLOW) $(TOP_SDCS)
	mkdir -p $(TOP_BUILD)/logs
	VIEW_MODE=shift VIEW_CORNER=fast $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_shift_fast.log)
	VIEW_MODE=shift VIEW_CORNER=typical $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_shift_typical.log)
	VIEW_MODE=shift VIEW_CORNER=slow $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_shift_slow.log)
	VIEW_MODE=func VIEW_CORNER=fast $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_fast.log)
	VIEW_MODE=func VIEW_CORNER=typical $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_typical.log)
	VIEW_MODE=func VIEW_CORNER=slow $(call place_and_route,flow/top/views.tcl,$(TOP_BUILD)/logs/views_slow.log)

# Standalone constraints: for every level, mode and corner the project's SDC is read on the final
# layout and written again with the clock arrival in each port delay.
HANDOFF_FINALS = $(HANDOFF_SLICE)/final.gds $(HANDOFF_SLICE)/views/spray_slice.lef $(HANDOFF_TOP)/final.gds
HANDOFF_CASES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDCS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/spray_$(firstword $(subst ., ,$(case)))/spray_$(case).sdc)

handoff-sdc: $(HANDOFF)/check/sdc.done
handoff-check: $(HANDOFF)/sdc_check.txt
handoff-flat: $(HANDOFF)/flat_summary.txt
handoff-arcs: $(HANDOFF)/port_arcs.txt

$(HANDOFF)/check/sdc.done: $(HANDOFF_FINALS) $(SLICE_SDCS) $(TOP_SDCS) constraints/spray_slice.func.sdc constraints/spray_top.func.sdc \
	    scripts/handoff_timing.tcl
	mkdir -p $(HANDOFF)/spray_slice $(HANDOFF)/spray_top $(HANDOFF)/check
	start=$$(date +%s); \
	printf '%s\n' $(HANDOFF_CASES) | tr . ' ' | xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'stem=$(HANDOFF)/check/$$0.$$1.$$2; \
	    sdc=$(handoff_sdc); \
	    LEVEL=$$0 MODE=$$1 CORNER=$$2 SDC=$$sdc SLACKS_OUT=$$stem.project.txt \
	    STANDALONE_OUT=$(HANDOFF)/spray_$$0/spray_$$0.$$1.$$2.sdc \
	    $(call handoff_session,scripts/handoff_timing.tcl) > $$stem.project.log 2>&1 || { tail -5 $$stem.project.log; exit 1; }' \
	    || exit 1; \
	echo "standalone SDCs $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt
	touch $@

$(HANDOFF_SDCS): $(HANDOFF)/check/sdc.done ;

# The standalone SDCs against the project's: the worst setup and hold slacks and every port's own
# agree within 1 ps at every level, mode and corner.
$(HANDOFF)/sdc_check.txt: $(HANDOFF)/check/sdc.done $(HANDOFF_SDCS) scripts/handoff_timing.tcl scripts/compare_slacks.py
	start=$$(date +%s); \
	printf '%s\n' $(HANDOFF_CASES) | tr . ' ' | xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'stem=$(HANDOFF)/check/$$0.$$1.$$2; \
	    LEVEL=$$0 MODE=$$1 CORNER=$$2 SDC=$(HANDOFF)/spray_$$0/spray_$$0.$$1.$$2.sdc SLACKS_OUT=$$stem.standalone.txt \
	    $(call handoff_session,scripts/handoff_timing.tcl) > $$stem.standalone.log 2>&1 || { tail -5 $$stem.standalone.log; exit 1; }'; \
	status=$$?; \
	$(call python_check,scripts/compare_slacks.py) $(HANDOFF)/check --levels $(HANDOFF_LEVELS) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $(HANDOFF)/check/compare.txt || status=1; \
	cat $(HANDOFF)/check/compare.txt; \
	echo "standalone SDC check $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; \
	[ $$status = 0 ] && cp $(HANDOFF)/check/compare.txt $@

# Flat timing of the die in both grades and modes, clock insertion at every corner, and a summary
$(HANDOFF)/flat_summary.txt: $(HANDOFF_FINALS) $(TOP_SDCS) scripts/flat_timing.tcl scripts/clock_insertion.tcl
	mkdir -p $(HANDOFF)/flat_timing
	start=$$(date +%s); \
	{ for corner in slow fast; do for case in $(FLAT_CASES); do echo flat_timing $$case $$corner; done; done; \
	  for corner in slow typical fast; do echo clock_insertion - $$corner; done; } | \
	xargs -P $(HANDOFF_FLAT_JOBS) -L 1 sh -c 'out=$(HANDOFF)/flat_timing/$$0_$$2.txt; grade=$${1%.*} mode=$${1#*.}; \
	    [ $$1 = - ] || out=$(HANDOFF)/flat_timing/$$0_$${grade}_$${mode}_$$2.txt; \
	    REPORTS=$(HANDOFF)/flat_timing GRADE=$$grade MODE=$$mode CORNER=$$2 $(call handoff_timer,scripts/$$0.tcl) > $$out 2>&1'; \
	status=$$?; \
	{ for corner in slow fast; do for case in $(FLAT_CASES); do \
	      sed -n '/^flat timing/,$$p' $(HANDOFF)/flat_timing/flat_timing_$${case%.*}_$${case#*.}_$$corner.txt; echo; \
	  done; done; \
	  for corner in slow typical fast; do \
	      sed -n '/^clock insertion/,/^skew/p;/^PASS/p;/^FAIL/p' $(HANDOFF)/flat_timing/clock_insertion_$$corner.txt; echo; \
	  done; } > $(HANDOFF)/flat_timing/summary.txt; \
	cat $(HANDOFF)/flat_timing/summary.txt; \
	echo "flat timing and clock insertion $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; \
	[ $$status = 0 ] && cp $(HANDOFF)/flat_timing/summary.txt $@

# The top's Liberty beside its flat timing in both modes, for the worst flat port of each group at
# every corner. In mode shift every scan port must be timed in both views and agree within the
# tolerance (ps).
PORT_ARC_TOLERANCE = shift=1.0
# The top's views are written once, and their arcs do not depend on the period
PORT_ARC_MODES = func shift

$(HANDOFF)/port_arcs.txt: $(HANDOFF_TOP_VIEWS)/spray_top.lef $(HANDOFF_FINALS) scripts/port_arcs.tcl scripts/port_arcs_table.py
	rm -rf $(HANDOFF)/port_arcs
	mkdir -p $(HANDOFF)/port_arcs
	start=$$(date +%s); \
	for mode in $(PORT_ARC_MODES); do for corner in $(HANDOFF_CORNERS); do for view in flat model; do \
	    echo $$view $$mode $$corner; \
	done; done; done | \
	xargs -P $(HANDOFF_FLAT_JOBS) -L 1 sh -c 'stem=$(HANDOFF)/port_arcs/$$0.$$1.$$2; model=spray_top_$$2; \
	    [ $$1 = func ] || model=spray_top_$$1_$$2; \
	    TOP_MODEL=$(HANDOFF_TOP_VIEWS)/$$model.lib VIEW=$$0 MODE=$$1 CORNER=$$2 ARCS_OUT=$$stem.txt \
	    $(call handoff_timer,scripts/port_arcs.tcl) > $$stem.log 2>&1 || { tail -5 $$stem.log; exit 1; }'; \
	status=$$?; \
	$(call python_check,scripts/port_arcs_table.py) $(HANDOFF)/port_arcs --modes $(PORT_ARC_MODES) \
	    --corners $(HANDOFF_CORNERS) $(foreach limit,$(PORT_ARC_TOLERANCE),--tolerance $(limit)) \
	    > $(HANDOFF)/port_arcs/table.txt || status=1; \
	cat $(HANDOFF)/port_arcs/table.txt; \
	echo "port arcs $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/times.txt; \
	[ $$status = 0 ] && cp $(HANDOFF)/port_arcs/table.txt $@

# The check and the reports run one after another, so that the sessions keep within four threads.
# The files are copied ahead of the checks, so that a failed check leaves the package in place
# (make -k handoff) while the target still fails.
handoff: handoff-files handoff-sdc handoff-check handoff-flat handoff-arcs
	cat $(HANDOFF)/times.txt

handoff-files: $(HANDOFF_FINALS) $(HANDOFF_TOP_VIEWS)/spray_top.lef
	mkdir -p $(HANDOFF)/spray_slice $(HANDOFF)/spray_top
	cp $(HANDOFF_SLICE)/final.gds $(HANDOFF_SLICE)/final.v $(HANDOFF_SLICE)/final_slow.spef $(HANDOFF_SLICE)/final_fast.spef \
	    $(addprefix $(HANDOFF_SLICE)/views/,spray_slice.lef spray_slice_slow.lib spray_slice_typical.lib spray_slice_fast.lib) \
	    constraints/spray_slice.func.sdc constraints/spray_slice_1ghz.func.sdc constraints/spray_slice.shift.sdc \
	    $(HANDOFF)/spray_slice/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final_slow.spef $(HANDOFF_TOP)/final_fast.spef \
	    $(HANDOFF_TOP_VIEWS)/spray_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/spray_top_$(corner).lib \
	    $(HANDOFF_TOP_VIEWS)/spray_top_shift_$(corner).lib) constraints/spray_top.func.sdc constraints/spray_top_1ghz.func.sdc \
	    constraints/spray_top.shift.sdc \
	    $(HANDOFF)/spray_top/

# Release sign-off of both grades: both levels built from their sources, the 1 GHz configurations
# run and then the 850 MHz ones on the same layouts, slice first since the top's levels check reads
# its grade's slice report, then the own checks of the placement, the layouts and netlists, and the
# port traces against release 1.4. A release compares its figures with runs/signoff.csv, so the
# record is renewed by a run of its own. make handoff writes the views from the same build.
SIGNOFF_SLICE_JOBS = 8
SIGNOFF_TOP_JOBS = 12
SIGNOFF_OWN_CHECKS = flat-timing clock-insertion spine-tracks slvt-share metal-spacing scan-flush xcheck shift-traffic
# On a change's layouts and sources also: the shift-traffic comparison seen to fail on the changed
# netlists, and the port traces of the patched design and bench against the reference, which differ
# only in the runs that the change's port_trace.txt lists
SIGNOFF_CHANGE_CHECKS = shift-traffic-probe port-trace

# Every configuration runs even when one before it fails, and the target fails if any did. Under
# the release bars an open item fails, so the 1 GHz grade fails while tb/pending lists its bench run.
SIGNOFF_RUNS = spray_slice_1ghz:$(SIGNOFF_SLICE_JOBS) spray_top_1ghz:$(SIGNOFF_TOP_JOBS) \
	spray_slice:$(SIGNOFF_SLICE_JOBS) spray_top:$(SIGNOFF_TOP_JOBS)
SIGNOFF_FLAGS = --release
SIGNOFF_FAILED = build/signoff/failed.txt

signoff: finish-top views-slice
	mkdir -p $(dir $(SIGNOFF_FAILED))
	rm -f $(SIGNOFF_FAILED)
	for run in $(SIGNOFF_RUNS); do \
	    signoff run signoff/$${run%:*}.toml $(SIGNOFF_FLAGS) -j $${run#*:} || echo $${run%:*} >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) -k check-floorplan check-placed-slice equiv-slice $(SIGNOFF_OWN_CHECKS) shift-traffic-probe port-trace \
	    || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi

# The own checks on a change's layouts and patched sources, after make eco-change ECO=eco/NAME
eco-own-checks: $(if $(ECO),,eco-missing)
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_CHANGE_CHECKS) $(call eco_checks,$(ECO_BUILD)) \
	    $(call eco_trace,$(ECO),$(ECO_BUILD))

.PHONY: handoff handoff-files signoff eco-own-checks views-top handoff-sdc handoff-check handoff-flat handoff-arcs

# Metal-only ECO of a level's final layout: the change list ECO/<design>.changes applied, only the
# changed nets routed, results in build/eco/<name>/<design>/
ECO ?=
ECO_BUILD = build/eco/$(notdir $(patsubst %/,%,$(ECO)))
ECO_METAL_FLOW = flow/eco_metal.tcl flow/eco_changes.tcl flow/eco_metal_finish.tcl flow/routing.tcl scripts/splice_def.py

# Changed slice of the top's change
# The top's sessions and GDS merge take these in their own commands. Given as SLICE_LEF or
# SLICE_GDS they would become inputs of the released top's layout, and make would build release
# the released top again around changed slices. The top waits for the changed slice's views to be written
# and compared (eco-views-slice).
ECO_SLICE = $(ECO_BUILD)/spray_slice
ECO_SLICE_LEF ?= $(ECO_SLICE)/views/spray_slice.lef
ECO_SLICE_GDS ?= $(ECO_SLICE)/final.gds
ECO_SLICE_SLOW_LIB ?= $(ECO_SLICE)/views/spray_slice_slow.lib
ECO_SLICE_FAST_LIB ?= $(ECO_SLICE)/views/spray_slice_fast.lib
eco_slice_sessions = SLICE_LEF=$(ECO_SLICE_LEF) SLICE_SLOW_LIB=$(ECO_SLICE_SLOW_LIB) SLICE_FAST_LIB=$(ECO_SLICE_FAST_LIB)

# $(call eco_metal,LEVEL,DESIGN,RELEASE BUILD,SESSION ENVIRONMENT)
define eco_metal
	rm -rf $(ECO_BUILD)/$(2)
	mkdir -p $(ECO_BUILD)/$(2)
	$(4) FLOW_LEVEL=$(1) ECO_LIST=$(ECO)/$(2).changes ECO_OUT=$(ECO_BUILD)/$(2) \
	    $(call place_and_route,flow/eco_metal.tcl,$(ECO_BUILD)/$(2)/eco_metal.log)
	$(call python_check,scripts/splice_def.py) --release $(3)/final.def --routed $(ECO_BUILD)/$(2)/routed.def \
	    --nets $(ECO_BUILD)/$(2)/changed_nets.txt --out $(ECO_BUILD)/$(2)/final.def
	$(4) FLOW_LEVEL=$(1) ECO_LIST=$(ECO)/$(2).changes ECO_OUT=$(ECO_BUILD)/$(2) \
	    $(call place_and_route,flow/eco_metal_finish.tcl,$(ECO_BUILD)/$(2)/finish.log)
endef

eco-metal-slice: $(if $(ECO),$(ECO)/spray_slice.changes,eco-missing) $(SLICE_BUILD)/final.gds $(ECO_METAL_FLOW) $(SLICE_FLOW)
	$(call eco_metal,slice,spray_slice,$(SLICE_BUILD))
	$(call layout_merge,scripts/merge_gds.py,design=$(ECO_BUILD)/spray_slice/final.def out=$(ECO_BUILD)/spray_slice/final.gds,$(ECO_BUILD)/spray_slice/merge.log)

eco-metal-top: $(if $(ECO),$(ECO)/spray_top.changes $(ECO_SLICE)/views/compare.txt $(ECO_SLICE_GDS),eco-missing) $(TOP_BUILD)/final.gds \
	    $(ECO_METAL_FLOW) $(TOP_FLOW)
	$(call eco_metal,top,spray_top,$(TOP_BUILD),$(eco_slice_sessions))
	$(call layout_merge,scripts/merge_gds.py,design=$(ECO_BUILD)/spray_top/final.def out=$(ECO_BUILD)/spray_top/final.gds lefs=$(ECO_SLICE_LEF) gds=$(ECO_SLICE_GDS),$(ECO_BUILD)/spray_top/merge.log)

# A change's layouts come from eco-metal-slice and eco-metal-top alone. Make would take them for
# files of its own making, to be deleted once used, if they were not precious.
build/eco/%/final.def build/eco/%/final.gds:
	@echo "no $@: make eco-change ECO=eco/NAME writes it"; exit 1

.PRECIOUS: build/eco/%/final.def build/eco/%/final.gds build/eco/%/views/compare.txt

# Views of a changed slice
# Written as views-slice writes the release's, one corner a session, but with no rule back to flow
# stages, which the change's folder does not have. The abstract must be the release's, since the
# top's change is routed around it. Liberty is compared corner by corner; its values may move with
# the change, but a pin or arc in one model only stops the target as well.
eco-views-slice: $(if $(ECO),$(ECO_SLICE)/views/compare.txt,eco-missing)

build/eco/%/spray_slice/views/compare.txt: build/eco/%/spray_slice/final.def flow/slice/views.tcl $(SLICE_FLOW) $(SLICE_SDC) \
	    $(addprefix $(SLICE_VIEWS)/,spray_slice.lef spray_slice_slow.lib spray_slice_typical.lib spray_slice_fast.lib) \
	    scripts/lef_equal.py scripts/liberty_delta.py
	rm -f $@
	mkdir -p build/eco/$*/spray_slice/logs
	VIEW_CORNER=fast SLICE_BUILD=build/eco/$*/spray_slice \
	    $(call place_and_route,flow/slice/views.tcl,build/eco/$*/spray_slice/logs/views_fast.log)
	VIEW_CORNER=typical SLICE_BUILD=build/eco/$*/spray_slice \
	    $(call place_and_route,flow/slice/views.tcl,build/eco/$*/spray_slice/logs/views_typical.log)
	VIEW_CORNER=slow SLICE_BUILD=build/eco/$*/spray_slice \
	    $(call place_and_route,flow/slice/views.tcl,build/eco/$*/spray_slice/logs/views_slow.log)
	$(call python_check,scripts/lef_equal.py) $(SLICE_VIEWS)/spray_slice.lef $(@D)/spray_slice.lef > $(@D)/abstract.txt; \
	status=$$?; cat $(@D)/abstract.txt; \
	[ $$status = 0 ] || { echo "eco-views-slice: the abstract is not the release's"; exit 1; }
	status=0; \
	{ echo "views of build/eco/$*/spray_slice against $(SLICE_VIEWS)"; \
	  echo "abstract: $$(head -1 $(@D)/abstract.txt)"; \
	  for corner in fast typical slow; do \
	      $(call python_check,scripts/liberty_delta.py) $(SLICE_VIEWS)/spray_slice_$$corner.lib \
	          $(@D)/spray_slice_$$corner.lib > $(@D)/liberty_$$corner.txt 2>&1 || status=1; \
	      grep -E '^(largest|pins and arcs|FAIL|liberty delta)' $(@D)/liberty_$$corner.txt | sed "s/^/$$corner: /"; \
	  done; } > $(@D)/compare.part; \
	cat $(@D)/compare.part; \
	[ $$status = 0 ] || { echo "eco-views-slice: the Liberty comparison failed, see $(@D)/liberty_*.txt"; exit 1; }; \
	mv $(@D)/compare.part $@

# Views of a changed top, as views-top writes the release's, with the changed slice's views in
# place of those that the Makefile exports
eco_slice_views = SLICE_BUILD=$(1) SLICE_LEF=$(1)/views/spray_slice.lef SLICE_SLOW_LIB=$(1)/views/spray_slice_slow.lib \
	SLICE_TYPICAL_LIB=$(1)/views/spray_slice_typical.lib SLICE_FAST_LIB=$(1)/views/spray_slice_fast.lib

eco-views-top: $(if $(ECO),$(ECO_BUILD)/spray_top/views/spray_top.lef,eco-missing)

eco_top_views = VIEW_MODE=$(1) VIEW_CORNER=$(2) TOP_BUILD=build/eco/$*/spray_top \
	$(call eco_slice_views,build/eco/$*/spray_slice) \
	$(call place_and_route,flow/top/views.tcl,build/eco/$*/spray_top/logs/views_$(if $(filter shift,$(1)),shift_)$(2).log)

build/eco/%/spray_top/views/spray_top.lef: build/eco/%/spray_top/final.gds build/eco/%/spray_slice/views/compare.txt \
	    flow/top/views.tcl $(TOP_FLOW) $(TOP_SDCS)
	mkdir -p build/eco/$*/spray_top/logs
	$(call eco_top_views,shift,fast)
	$(call eco_top_views,shift,typical)
	$(call eco_top_views,shift,slow)
	$(call eco_top_views,func,fast)
	$(call eco_top_views,func,typical)
	$(call eco_top_views,func,slow)

# Records of a change
# For each level: the cells whose pins the change list connects or disconnects, the layers whose
# shapes differ from the release's, and how near the changed nets run to the clock wires. Both
# levels are written before a failed check stops the target.
ECO_RECORDS = changed_cells.txt mask_layers.txt clock_spacing.txt

eco-records: $(if $(ECO),$(ECO)/spray_slice.changes $(ECO)/spray_top.changes \
	    $(ECO_BUILD)/spray_slice/final.def $(ECO_BUILD)/spray_top/final.def,eco-missing)
	status=0; \
	for design in spray_slice spray_top; do \
	    folder=$(ECO_BUILD)/$$design; \
	    case $$design in spray_slice) release=$(SLICE_BUILD); slice_lef=;; spray_top) release=$(TOP_BUILD); slice_lef=$(ECO_SLICE_LEF);; esac; \
	    sed 's/#.*//' $(ECO)/$$design.changes | awk '$$1 == "connect" || $$1 == "disconnect" { print $$2 }' \
	        | LC_ALL=C sort -u > $$folder/changed_cells.txt; \
	    if [ -s $$folder/changed_cells.txt ]; then echo "$$design: $$(wc -l < $$folder/changed_cells.txt) cells with changed connections"; \
	    else echo "$$design: $(ECO)/$$design.changes connects and disconnects no cell"; status=1; fi; \
	    $(call python_check,scripts/mask_layers.py) --release $$release/final.def --changed $$folder/final.def \
	        --nets $$folder/changed_nets.txt > $$folder/mask_layers.txt 2>&1 || status=1; \
	    grep -E '^(changed layers|highest changed layer|changed nets list|components|PINS|SPECIALNETS|mask layers|FAIL)' \
	        $$folder/mask_layers.txt | sed "s/^/$$design: mask: /"; \
	    DEF=$$folder/final.def NETS=$$folder/changed_nets.txt SLICE_LEF=$$slice_lef \
	        $(call open_check,scripts/clock_spacing.tcl) > $$folder/clock_spacing.txt 2>&1 || status=1; \
	    sed -n '/^clock nets:/,$$p' $$folder/clock_spacing.txt | sed "s/^/$$design: clock: /"; \
	    grep -q '^clock nets:' $$folder/clock_spacing.txt || tail -5 $$folder/clock_spacing.txt; \
	done; \
	exit $$status

# A change of function made in metal on the released base: the base checked, the change's netlists
# synthesised from its patched sources, the slice changed and its views written, the top changed
# around them, the base checked again, and the change's records written
eco-change: $(if $(ECO),,eco-missing)
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory eco-rtl ECO=$(ECO)
	$(MAKE) --no-print-directory eco-metal-slice ECO=$(ECO)
	$(MAKE) --no-print-directory eco-views-slice ECO=$(ECO)
	$(MAKE) --no-print-directory eco-metal-top ECO=$(ECO)
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory eco-records ECO=$(ECO)

# Make variables of the own checks on a change's layouts and netlists in FOLDER and its patched
# sources: $(call eco_checks,FOLDER), for a sub-make. The slice's views and netlist are named too,
# since a sub-make would keep the release's from the environment that this Makefile exports.
eco_checks = TOP_BUILD=$(1)/spray_top $(call eco_slice_views,$(1)/spray_slice) \
	SLICE_NETLIST=$(1)/spray_slice/final.v SLICE_GDS=$(1)/spray_slice/final.gds \
	FINAL_SLICE_NETLIST=$(1)/spray_slice/final.v FINAL_TOP_NETLIST=$(1)/spray_top/final.v \
	SCAN_BUILD=$(1)/scan_flush XCHECK_BUILD=$(1)/xcheck SHIFT_BUILD=$(1)/shift_traffic \
	PACKAGE=$(1)/source/$(PACKAGE) MACRO_MODEL=$(1)/source/$(MACRO_MODEL) \
	XCHECK_RTL="$(call eco_rtl,$(1)/source) $$(ls $(1)/source/rtl/models/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	XCHECK_BENCH=$(1)/source/$(XCHECK_BENCH) SHIFT_BENCH=$(1)/source/$(SHIFT_BENCH) \
	SHIFT_BENCH_FILES="$(addprefix $(1)/source/,$(SHIFT_BENCH_FILES))" TRACE_MODULE=$(1)/source/$(TRACE_MODULE) \
	SHIFT_PROBE_BUILD=$(1)/shift_traffic_probe

# $(call eco_trace,CHANGE FOLDER,CHANGE BUILD): port traces of the patched RTL with the patched bench,
# against the reference commit's RTL with the same bench
eco_trace = TRACE_TREE=$(2)/source TRACE_BENCH_TREE=$(2)/source TRACE_REFERENCE_BENCH=$(2)/source \
	TRACE_CHANGED=$(1)/port_trace.txt TRACE_BUILD=$(2)/port_trace

# The base of every change: the release 1.5 layouts that eco/release_1_5.sha256 lists (release
# 1.4's base, 1.3, is eco/release_1_3.sha256 at 435cc4b), read from
# ECO_BASE_BUILD in place of build
ECO_BASE_SUMS = eco/release_1_5.sha256
ECO_BASE_BUILD ?= build

eco-base: $(ECO_BASE_SUMS)
	@grep -Ev '^(#|$$)' $(ECO_BASE_SUMS) | { \
	    checked=0; failed=0; \
	    while read -r sum path; do \
	        file=$(ECO_BASE_BUILD)/$${path#build/}; checked=$$((checked + 1)); \
	        if [ ! -f "$$file" ]; then echo "eco-base: $$file is missing"; failed=$$((failed + 1)); \
	        elif [ "$$(sha256sum < "$$file" | cut -d ' ' -f 1)" != "$$sum" ]; then \
	            echo "eco-base: $$file differs from the released base"; failed=$$((failed + 1)); fi; \
	    done; \
	    if [ $$checked = 0 ]; then echo "eco-base FAIL: $(ECO_BASE_SUMS) lists no file"; exit 1; \
	    elif [ $$failed = 0 ]; then echo "eco-base: $$checked files are the released base's"; \
	    else echo "eco-base FAIL: $$failed of $$checked files are not the released base's"; exit 1; fi; }

# The base check seen to fail: the slice built again into a scratch folder with one flow setting
# changed, the post-route hold margin at the earlier stages' 10 ps (flow/eco.tcl reads
# ECO_HOLD_MARGIN), beside a link to the released top. The check must stop on the slice's DEF and
# GDS alone.
BASE_PROBE_BUILD ?= build/base_probe
BASE_PROBE_SETTING = ECO_HOLD_MARGIN=10

eco-base-probe:
	rm -rf $(BASE_PROBE_BUILD)
	mkdir -p $(BASE_PROBE_BUILD)
	ln -s $(abspath $(TOP_BUILD)) $(BASE_PROBE_BUILD)/spray_top
	$(BASE_PROBE_SETTING) $(MAKE) --no-print-directory finish-slice SLICE_BUILD=$(BASE_PROBE_BUILD)/spray_slice \
	    > $(BASE_PROBE_BUILD)/build.log 2>&1 || { tail -20 $(BASE_PROBE_BUILD)/build.log; exit 1; }
	$(MAKE) --no-print-directory eco-base ECO_BASE_BUILD=$(BASE_PROBE_BUILD) > $(BASE_PROBE_BUILD)/check.log 2>&1; \
	status=$$?; cat $(BASE_PROBE_BUILD)/check.log; \
	if [ $$status = 0 ]; then echo "eco-base-probe FAIL: the base built with $(BASE_PROBE_SETTING) passed"; exit 1; \
	elif grep -q 'spray_slice/final.def differs' $(BASE_PROBE_BUILD)/check.log && \
	     grep -q 'spray_slice/final.gds differs' $(BASE_PROBE_BUILD)/check.log && \
	     ! grep -q 'spray_top' $(BASE_PROBE_BUILD)/check.log; then \
	    echo "eco-base-probe PASS: the check stopped on the slice's DEF and GDS"; \
	else echo "eco-base-probe FAIL: the check stopped for another reason"; exit 1; fi

# A change of function: ECO/rtl.patch (paths from the checkout's root, as git diff writes them)
# applied to a copy of the sources in build/eco/<name>/source (eco-source), and both levels
# synthesised from that copy into build/eco/<name>/synth/<design>/synth.v, the files.synth of the
# change's own sign-off configuration (eco-rtl). The released sources and builds are left as they
# are, and a patch that does not apply whole stops the target.
ECO_SOURCE = $(ECO_BUILD)/source
# RTL of a copy, package first, for a recipe: $(call eco_rtl,COPY)
eco_rtl = $(1)/$(PACKAGE) $$(ls $(1)/rtl/*.sv | grep -vx '$(1)/$(PACKAGE)' | LC_ALL=C sort | tr '\n' ' ')

eco-source: $(if $(ECO),$(ECO)/rtl.patch,eco-missing)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests designs constraints $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO)/rtl.patch

eco-rtl: eco-source
	rm -rf $(ECO_BUILD)/synth
	$(MAKE) --no-print-directory synth-slice synth-top \
	    SLICE_BUILD=$(ECO_BUILD)/synth/spray_slice TOP_BUILD=$(ECO_BUILD)/synth/spray_top \
	    SLICE_SDC=$(ECO_SOURCE)/$(SLICE_SDC) TOP_SDC=$(ECO_SOURCE)/$(TOP_SDC) PACKAGE=$(ECO_SOURCE)/$(PACKAGE) \
	    RTL="$(call eco_rtl,$(ECO_SOURCE))"

eco-missing:
	@echo "give the change's folder as ECO=eco/NAME"; exit 1

.PHONY: eco-metal-slice eco-metal-top eco-views-slice eco-views-top eco-records eco-change eco-base eco-base-probe \
	eco-source eco-rtl eco-missing
