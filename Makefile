SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/ece
# The platform of OpenROAD-flow-scripts, as installed on the build machines
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
RTL_FILES := $(shell jq -r '.files[]' design.json)

include tools/tools.mk
include protocol/model.mk

.PHONY: all ci synth floorplan place cts grt route final gds equivalence early check-floorplan check-floorplan-fails picture signoff FORCE

all: ci

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs has changed. Its stamp holds the
# hashes of those inputs and is rewritten only when they differ, so that dates alone move nothing.
# The command of the stage, as tools/tools.mk spells it, counts among the inputs ($(1)).
define update_stamp
	$(shell mkdir -p $(@D))$(file >$@.command,$(1))
	@sha256sum $(filter-out FORCE,$^) $@.command > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl constraints/func.sdc

# SYNTHESIS
synth: $(BUILD)/synth/ece.v

$(BUILD)/synth/inputs.sha256: $(RTL_FILES) tools/synth.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(call synthesis,$(BUILD)/synth,$(RTL_FILES)))

$(BUILD)/synth/ece.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages $@
	$(call synthesis,$(@D),$(RTL_FILES))

# FLOORPLAN, POWER GRID AND SCAN FLOPS
floorplan: $(BUILD)/floorplan/ece.odb

FLOORPLAN_SCRIPTS := flow/open.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/ece.v $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call update_stamp,$(call layout,flow/floorplan.tcl,))

$(BUILD)/floorplan/ece.odb: $(BUILD)/floorplan/inputs.sha256
	rm -f $@ $(@D)/ece.def $(@D)/ece.v
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# GLOBAL PLACEMENT AND SCAN CHAINS
place: $(BUILD)/place/ece.def

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/ece.odb flow/open.tcl flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(call layout,flow/place.tcl,))

$(BUILD)/place/ece.def: $(BUILD)/place/inputs.sha256
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v $(@D)/ece_noscan.v
	$(call layout,flow/place.tcl,$(@D)/place.log)

# CLOCK TREE AND REPAIR
# Each stage starts from the database of the stage before. The layout program ends with 0 also
# after a script error, so a stage counts only when its DEF was written.
STAGE_SCRIPTS := flow/open.tcl flow/scenes.tcl flow/procs.tcl constraints/shift.sdc $(FLOW_COMMON)

cts: $(BUILD)/cts/ece.def

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/ece.def flow/cts.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(call layout,flow/cts.tcl,))

$(BUILD)/cts/ece.def: $(BUILD)/cts/inputs.sha256
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v
	$(call layout,flow/cts.tcl,$(@D)/cts.log)
	test -s $@

# GLOBAL ROUTE
grt: $(BUILD)/grt/ece.def

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/ece.def flow/grt.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(call layout,flow/grt.tcl,))

$(BUILD)/grt/ece.def: $(BUILD)/grt/inputs.sha256
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v
	$(call layout,flow/grt.tcl,$(@D)/grt.log)
	test -s $@

# DETAILED ROUTE
# It starts only without overflow and with setup near closure at global route.
route: $(BUILD)/route/ece.def

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/ece.def flow/route.tcl $(STAGE_SCRIPTS) FORCE
	$(call update_stamp,$(call layout,flow/route.tcl,))

$(BUILD)/route/ece.def: $(BUILD)/route/inputs.sha256
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v
	$(call layout,flow/route.tcl,$(@D)/route.log)
	test -s $@

# FILL AND STREAM
final: $(BUILD)/final/ece.def

$(BUILD)/final/inputs.sha256: $(BUILD)/route/ece.def flow/final.tcl flow/open.tcl $(FLOW_COMMON) FORCE
	$(call update_stamp,$(call layout,flow/final.tcl,))

$(BUILD)/final/ece.def: $(BUILD)/final/inputs.sha256
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v $(@D)/ece.gds
	$(call layout,flow/final.tcl,$(@D)/final.log)
	test -s $@

gds: $(BUILD)/final/ece.gds

$(BUILD)/final/gds.sha256: $(BUILD)/final/ece.def flow/gds.py FORCE
	$(call update_stamp,$(call stream_gds,$(@D)/stream.txt,$<,ece.gds,))

$(BUILD)/final/ece.gds: $(BUILD)/final/gds.sha256
	rm -f $@
	$(call stream_gds,$(@D)/stream.txt,$(@D)/ece.def,$@,$(@D)/gds.log)
	test -s $@

# PICTURES OF THE FINAL LAYOUT
# The placement by unit and the routed layout. doc/layout.png and doc/layout_routed.png are copies
# of these two, taken by hand after make picture on a new final layout.
picture: $(BUILD)/final/ece.png $(BUILD)/final/ece_routed.png

$(BUILD)/final/ece.png: $(BUILD)/final/ece.def flow/picture.py
	rm -f $@
	$(PYTHON_KLAYOUT) flow/picture.py $(@D)/stream.txt $< $@ 2>&1 | tee $(@D)/picture.log
	test -s $@

$(BUILD)/final/ece_routed.png: $(BUILD)/final/ece.def flow/picture.tcl flow/settings.tcl
	rm -f $@
	$(call open_layout,flow/picture.tcl,$(@D)/picture_routed.log)
	test -s $@

# HAND-OFF VIEWS
# Each level is written from its own final layout, A0 (ece) from this flow and B0 (ece_b0) from its
# ECO. A timing session loads one corner and one mode, and its log stays in
# build/LEVEL/handoff.
VIEW_LEVELS := ece ece_b0
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl
ece_func_sdc := constraints/func.sdc
ece_shift_sdc := constraints/shift.sdc
ece_b0_func_sdc := constraints/func_b0.sdc
ece_b0_shift_sdc := constraints/shift_b0.sdc

.PHONY: views $(addprefix views-,$(VIEW_LEVELS))
views: $(addprefix views-,$(VIEW_LEVELS))

# The sessions are small, so four threads serve, and the flow's stages that a view waits for keep
# their own count.
$(foreach level,$(VIEW_LEVELS),build/$(level)/views/%): private THREADS := 4

# $(1): level
define view_level
views-$(1): build/$(1)/views/ece.gds build/$(1)/views/ece.v build/$(1)/views/ece.lef \
	$(foreach corner,$(VIEW_CORNERS),build/$(1)/views/ece_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),build/$(1)/views/ece_$(mode).sdc \
		$(foreach corner,$(VIEW_CORNERS),build/$(1)/views/ece_$(mode)_$(corner).lib))

build/$(1)/views/ece.gds: build/$(1)/final/ece.gds
	mkdir -p $$(@D)
	cp $$< $$@

# The final stage writes its netlist and database beside the DEF.
build/$(1)/views/ece.v: build/$(1)/final/ece.def
	mkdir -p $$(@D)
	test -s $$(<D)/ece.v
	cp $$(<D)/ece.v $$@

build/$(1)/views/ece.lef: build/$(1)/final/ece.def $(VIEW_SCRIPTS)
	rm -f $$@
	test -s $$(<D)/ece.odb
	mkdir -p build/$(1)/handoff
	VIEW_LEVEL=$(1) VIEW_STEP=lef $$(call layout,flow/views.tcl,build/$(1)/handoff/lef.log)
	test -s $$@

build/$(1)/views/ece_%.spef: build/$(1)/final/ece.def $(VIEW_SCRIPTS)
	rm -f $$@
	test -s $$(<D)/ece.odb
	mkdir -p build/$(1)/handoff
	VIEW_LEVEL=$(1) VIEW_STEP=spef VIEW_CORNER=$$* $$(call layout,flow/views.tcl,build/$(1)/handoff/spef_$$*.log)
	test -s $$@
endef

# $(1): level, $(2): mode
define view_mode
# The model writer can count the clock port's driving cell into every arc, so the model is written
# from a copy of the constraints without set_driving_cell. B0's constraints source A0's, which the
# copy takes in place of the source line.
build/$(1)/handoff/$(2)_model.sdc: $($(1)_$(2)_sdc) constraints/$(2).sdc
	mkdir -p $$(@D)
	sed -e '/^source .*info script.* $(2)\.sdc\]$$$$/{r constraints/$(2).sdc' -e 'd}' $$< | \
		grep -v '^[[:space:]]*set_driving_cell' > $$@
	! grep -q '^[^#]*set_driving_cell' $$@

build/$(1)/views/ece_$(2)_%.lib: build/$(1)/views/ece_%.spef build/$(1)/handoff/$(2)_model.sdc $(VIEW_SCRIPTS)
	rm -f $$@
	VIEW_LEVEL=$(1) VIEW_STEP=model VIEW_CORNER=$$* VIEW_MODE=$(2) VIEW_CONSTRAINTS=build/$(1)/handoff/$(2)_model.sdc \
		$$(call layout,flow/views.tcl,build/$(1)/handoff/model_$(2)_$$*.log)
	test -s $$@

# The constraints are written back at SS, with the reference pins of the routed tree.
build/$(1)/views/ece_$(2).sdc: build/$(1)/views/ece_ss.spef $($(1)_$(2)_sdc) $(VIEW_SCRIPTS)
	rm -f $$@
	mkdir -p build/$(1)/handoff
	VIEW_LEVEL=$(1) VIEW_STEP=sdc VIEW_CORNER=ss VIEW_MODE=$(2) VIEW_CONSTRAINTS=$($(1)_$(2)_sdc) \
		$$(call layout,flow/views.tcl,build/$(1)/handoff/sdc_$(2).log)
	test -s $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(level),$(mode)))))

# VIEWS READ BACK
# An aid for the chip's integration, not a sign-off check: the functional views of each level at SS
# and FF, one corner a session, against flat timing of the same layout with its SPEF, under the
# level's own constraints (flat) and under the hand-off SDC that the views are read with (clean).
# The program exits 0 after a script error, so a step counts only when its file was written.
READBACK_CORNERS := ss ff

.PHONY: views-readback
views-readback: build/readback.txt

build/readback.txt: $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(READBACK_CORNERS),build/$(level)/readback/summary_$(corner).txt))
	cat $^ | awk 'NR == 1 || $$1 != "level"' > $@
	cat $@

$(foreach level,$(VIEW_LEVELS),build/$(level)/readback/%): private THREADS := 4

# $(1): level
define view_readback
build/$(1)/readback/flat_%.tsv: build/$(1)/views/ece_%.spef $($(1)_func_sdc) constraints/func.sdc scripts/views_readback.tcl flow/settings.tcl
	rm -f $$@
	mkdir -p $$(@D)
	READBACK_LEVEL=$(1) READBACK_STEP=flat READBACK_CORNER=$$* READBACK_DIR=$$(@D) READBACK_CONSTRAINTS=$($(1)_func_sdc) \
		$$(call layout,scripts/views_readback.tcl,$$(@D)/flat_$$*.log)
	test -s $$@

build/$(1)/readback/clean_%.tsv: build/$(1)/views/ece_%.spef build/$(1)/views/ece_func.sdc scripts/views_readback.tcl flow/settings.tcl
	rm -f $$@
	mkdir -p $$(@D)
	READBACK_LEVEL=$(1) READBACK_STEP=clean READBACK_CORNER=$$* READBACK_DIR=$$(@D) \
		$$(call layout,scripts/views_readback.tcl,$$(@D)/clean_$$*.log)
	test -s $$@

build/$(1)/readback/summary_%.txt: build/$(1)/readback/flat_%.tsv build/$(1)/readback/clean_%.tsv build/$(1)/views/ece.lef \
	build/$(1)/views/ece_func_%.lib build/$(1)/views/ece_func.sdc scripts/views_readback.tcl
	rm -f $$@
	READBACK_LEVEL=$(1) READBACK_STEP=views READBACK_CORNER=$$* READBACK_DIR=$$(@D) \
		$$(call layout,scripts/views_readback.tcl,$$(@D)/views_$$*.log)
	test -s $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_readback,$(level))))

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
equivalence: $(BUILD)/equivalence/passed

EQUIVALENCE_RUN = $(call equivalence,$(realpath build)/ece/equivalence/run,$(abspath $(RTL_FILES)),$(abspath $(BUILD)/place/ece_noscan.v),$(abspath $(BUILD)/synth/stages))

$(BUILD)/equivalence/inputs.sha256: $(BUILD)/place/ece.def $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call update_stamp,$(EQUIVALENCE_RUN))

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha256
	$(EQUIVALENCE_RUN)
	cp $< $@

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: build/signoff/early/passed

EARLY_RUN = $(call early_signoff,$(BUILD)/place/ece.def,build/signoff/early/run)

build/signoff/early/inputs.sha256: $(BUILD)/place/ece.def constraints/shift.sdc signoff/ece.toml signoff/design.toml signoff/ece.limits.toml design.json $(RTL_FILES) $(FLOW_COMMON) FORCE
	$(call update_stamp,$(EARLY_RUN))

build/signoff/early/passed: build/signoff/early/inputs.sha256
	$(EARLY_RUN)
	cp $< $@

# FLOORPLAN AND SCAN TARGETS
# The layout program ends with 0 also after a script error, so only the closing line counts.
check-floorplan: $(BUILD)/place/ece.def scripts/check_floorplan.tcl
	$(call open_layout,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)
	grep -q "^check_floorplan: all checks passed" $(BUILD)/place/check_floorplan.log

# The check must refuse a decode macro moved 12 nm off its M4 tracks.
check-floorplan-fails: $(BUILD)/place/ece.def scripts/check_floorplan.tcl tests/cases/macro_off_track.tcl
	if FLOORPLAN_CASE=tests/cases/macro_off_track.tcl $(call open_layout,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan_case.log); then \
		echo "check_floorplan passed a macro off its tracks"; exit 1; fi
	grep -q "^FAIL macro_pins_on_tracks" $(BUILD)/place/check_floorplan_case.log
	grep -q "^check_floorplan: 1 checks failed" $(BUILD)/place/check_floorplan_case.log

# CONTINUOUS INTEGRATION
# The function checks (about 6 minutes in CI run C15) run beside synthesis, placement, equivalence,
# the early sign-off and the floorplan check (about 8 minutes beside them), so that CI stays well
# under 20 minutes. Every part must pass; the function checks' logs are printed when all have ended.
ci:
	mkdir -p build
	$(MAKE) function > build/function.log 2>&1 & function=$$!; \
	$(MAKE) synth place equivalence early check-floorplan check-floorplan-fails; status=$$?; \
	wait $$function || { status=1; echo "function checks failed: see build/function.log"; }; \
	cat build/function.log; \
	exit $$status

# B0 ECO
# B0 is an ECO on the routed A0 database. Its script reads A0's final stage and writes only into
# its own folder, which the checksums of A0's final files, taken before and compared after the ECO
# and again around B0's stream, confirm.
B0_BUILD := build/ece_b0
A0_FINAL := $(BUILD)/final/ece.odb $(BUILD)/final/ece.def $(BUILD)/final/ece.v $(BUILD)/final/ece.gds
ECO_SCRIPTS := eco/b0.tcl constraints/func_b0.sdc constraints/shift_b0.sdc flow/final.tcl $(STAGE_SCRIPTS)

b0: $(B0_BUILD)/final/ece.gds

# The ECO keeps four threads of its own. A THREADS given on make's command line also reaches A0's
# stamps, which hold the layout command, so A0 would be laid out again: give make -o with A0's final
# DEF and GDS then.
$(B0_BUILD)/eco/inputs.sha256 $(B0_BUILD)/final/ece.def: private THREADS := 4

$(B0_BUILD)/eco/inputs.sha256: $(BUILD)/final/ece.def $(ECO_SCRIPTS) FORCE
	$(call update_stamp,$(call layout,eco/b0.tcl,))

# The stream's stamp goes with the old GDS: make has already seen that GDS, so an ECO that writes
# the same DEF again would otherwise leave B0 without one.
$(B0_BUILD)/final/ece.def: $(B0_BUILD)/eco/inputs.sha256 | $(BUILD)/final/ece.gds
	rm -f $@ $(@D)/ece.odb $(@D)/ece.v $(@D)/ece.gds $(@D)/gds.sha256
	sha256sum $(A0_FINAL) > $(B0_BUILD)/eco/a0_final.sha256
	$(call layout,eco/b0.tcl,$(B0_BUILD)/eco/eco.log)
	test -s $@
	sha256sum -c $(B0_BUILD)/eco/a0_final.sha256

$(B0_BUILD)/final/gds.sha256: $(B0_BUILD)/final/ece.def flow/gds.py FORCE
	$(call update_stamp,$(call stream_gds,$(BUILD)/final/stream.txt,$<,ece.gds,))

$(B0_BUILD)/final/ece.gds: $(B0_BUILD)/final/gds.sha256 | $(BUILD)/final/ece.gds
	rm -f $@
	sha256sum $(A0_FINAL) > $(@D)/a0_final.sha256
	$(call stream_gds,$(BUILD)/final/stream.txt,$(@D)/ece.def,$@,$(@D)/gds.log)
	test -s $@
	sha256sum -c $(@D)/a0_final.sha256

# Timing of A0 and B0 under both revisions' constraints, for the ECO record. Each line is one
# session of one mode at one corner, as sign-off times them; run with -j for several at once.
ECO_TIMING_LINES := $(foreach layout,a0 b0,$(foreach sdc,func shift func_b0 shift_b0,$(foreach corner,SS TT FF, \
	$(B0_BUILD)/eco/timing/$(layout)_$(sdc)_$(corner).txt)))
eco-timing: $(B0_BUILD)/eco/timing.txt

$(B0_BUILD)/eco/timing.txt: $(ECO_TIMING_LINES)
	printf '%-22s %-6s %9s %9s %9s %9s  %s\n' layout_constraints corner setup_ps hold_ps slew_ps limit_ps slew_pin > $@
	cat $^ >> $@

$(B0_BUILD)/eco/timing/%.txt: private THREADS := 2
$(B0_BUILD)/eco/timing/%.txt: $(B0_BUILD)/final/ece.def eco/timing.tcl constraints/func.sdc constraints/shift.sdc \
	constraints/func_b0.sdc constraints/shift_b0.sdc
	mkdir -p $(@D)
	rm -f $@
	layout=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); sdc=$(patsubst a0_%,%,$(patsubst b0_%,%,$(basename $*))); \
	sdc=$${sdc%_$$corner}; \
	LAYOUT=$$([ $$layout = a0 ] && echo $(BUILD)/final/ece.odb || echo $(B0_BUILD)/final/ece.odb) \
	SPEF=$(B0_BUILD)/eco/$$layout.spef SDC=constraints/$$sdc.sdc CORNER=$$corner TABLE=$@ LABEL=$${layout}_$$sdc \
		$(call layout,eco/timing.tcl,$(@D)/$*.log)
	test -s $@

# EQUIVALENCE OF B0 WITH THE UNCHANGED RTL
equivalence-b0: $(B0_BUILD)/equivalence/passed

EQUIVALENCE_B0_RUN = $(call equivalence,$(realpath build)/ece_b0/equivalence/run,$(abspath $(RTL_FILES)),$(abspath $(B0_BUILD)/final/ece_noscan.v),$(abspath $(BUILD)/synth/stages))

$(B0_BUILD)/equivalence/inputs.sha256: $(B0_BUILD)/final/ece.def $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) FORCE
	$(call update_stamp,$(EQUIVALENCE_B0_RUN))

$(B0_BUILD)/equivalence/passed: $(B0_BUILD)/equivalence/inputs.sha256
	$(EQUIVALENCE_B0_RUN)
	cp $< $@

# B0 TARGETS
# The ECO's size, moves and frozen grid against A0, the hold buffers' share of the cell area and
# the SLVT share. Each is seen to fail on a bad input.
B0_CHECKS := $(B0_BUILD)/checks

check-eco-change: $(BUILD)/final/ece.def $(B0_BUILD)/final/ece.def scripts/eco_change.tcl
	mkdir -p $(B0_CHECKS)
	tclsh scripts/eco_change.tcl $(BUILD)/final/ece.def $(B0_BUILD)/final/ece.def 2>&1 | tee $(B0_CHECKS)/eco_change.log
	grep -q '^PASS eco_change:' $(B0_CHECKS)/eco_change.log

# The check must refuse a B0 in which one cell of A0 moved 3 um.
check-eco-change-fails: $(BUILD)/final/ece.def $(B0_BUILD)/final/ece.def scripts/eco_change.tcl tests/cases/eco_moved_cell.tcl
	mkdir -p $(B0_CHECKS)/eco_change_case
	tclsh tests/cases/eco_moved_cell.tcl $(B0_BUILD)/final/ece.def $(B0_CHECKS)/eco_change_case/moved.def
	if tclsh scripts/eco_change.tcl $(BUILD)/final/ece.def $(B0_CHECKS)/eco_change_case/moved.def > $(B0_CHECKS)/eco_change_case/eco_change.log 2>&1; then \
		echo "ECO change check passed a 3 um move"; exit 1; fi
	grep -q "^FAIL eco_change: a cell moved more than 2.0 um: .*largest move 3.000 um" $(B0_CHECKS)/eco_change_case/eco_change.log
	rm $(B0_CHECKS)/eco_change_case/moved.def

check-hold-area: $(B0_BUILD)/final/ece.def scripts/hold_area.tcl
	mkdir -p $(B0_CHECKS)
	tclsh scripts/hold_area.tcl $(B0_BUILD)/final/ece.def 2>&1 | tee $(B0_CHECKS)/hold_area.log
	grep -q '^PASS hold_area:' $(B0_CHECKS)/hold_area.log

# The check must refuse a layout whose hold buffer takes 18% of the cell area.
check-hold-area-fails: scripts/hold_area.tcl tests/cases/hold_heavy.def
	mkdir -p $(B0_CHECKS)
	if tclsh scripts/hold_area.tcl tests/cases/hold_heavy.def > $(B0_CHECKS)/hold_area_case.log 2>&1; then \
		echo "hold area check passed 18%"; exit 1; fi
	grep -q "^FAIL hold_area: 1 hold buffers, .* (17.86%)" $(B0_CHECKS)/hold_area_case.log

check-slvt-b0: $(B0_BUILD)/final/ece.def scripts/slvt_share.tcl
	$(call slvt_share,$(B0_CHECKS)/slvt_share.log,$(B0_BUILD)/final/ece.def)

# The ECO buffers scan paths but keeps every chain's flops and order, so B0's final netlist is
# shifted through A0's chain listing. The shift must refuse it with one flop of chain 4 bypassed.
check-scan-b0: $(B0_BUILD)/final/ece.def $(SCAN_LISTING) scripts/scan_shift_tb.sv
	mkdir -p $(B0_CHECKS)/scan
	$(call scan_shift,$(B0_CHECKS)/scan,$(B0_BUILD)/final/ece.v,$(SCAN_LISTING))

check-scan-b0-fails: $(B0_BUILD)/final/ece.def $(SCAN_LISTING) scripts/scan_shift_tb.sv tests/cases/scan_flop_bypassed.tcl
	mkdir -p $(B0_CHECKS)/scan_case
	tclsh tests/cases/scan_flop_bypassed.tcl $(B0_BUILD)/final/ece.v $(SCAN_LISTING) $(B0_CHECKS)/scan_case/bypassed.v
	if $(call scan_shift,$(B0_CHECKS)/scan_case,$(B0_CHECKS)/scan_case/bypassed.v,$(SCAN_LISTING)); then \
		echo "scan shift passed a bypassed flop"; exit 1; fi
	grep -q "^FAIL scan_shift: 1 of 16 chains" $(B0_CHECKS)/scan_case/scan_shift.log

checks-b0: check-eco-change check-eco-change-fails check-hold-area check-hold-area-fails check-slvt-b0 \
	check-slvt-fails check-scan-b0 check-scan-b0-fails equivalence-b0

# SIGN-OFF
# Both revisions from the RTL to the GDS, then the sign-off command on each and the project's own
# checks. The checks run beside the sign-off runs and write build/checks.log; every part runs even
# when another fails. One whole sign-off takes about half of a 48 GB machine's memory, so the two
# run one after the other, unless SIGNOFF_TOGETHER=1: B0's run then goes beside A0's, and is the
# one that the kernel ends first if memory runs out (two side by side peaked at 45.5 GB in R14, and with a
# mutant run beside them at 47.5 GB, when the kernel ended B0's run; in R16 it ended B0's run with
# nothing beside them). SIGNOFF_LEVELS=ece_b0 runs
# B0's sign-off alone, after every layout is rebuilt.
SIGNOFF_TOGETHER ?= 0
SIGNOFF_LEVELS ?= ece ece_b0
signoff_out = build/signoff/$(if $(filter ece,$(1)),full,full_$(1:ece_%=%))
signoff: gds b0
	status=0; \
	{ $(MAKE) -k checks-placed checks-final checks-b0 > build/checks.log 2>&1 & checks=$$!; } ; \
	if [ "$(SIGNOFF_TOGETHER)" = 1 ]; then \
		{ ( echo 1000 > /proc/self/oom_score_adj; \
			$(call full_signoff,build/signoff/full_b0,signoff/ece_b0.toml) ) > /dev/null & b0=$$!; } ; \
		$(call full_signoff,build/signoff/full,signoff/ece.toml) || status=1; \
		wait $$b0 || status=1; \
		tail -n 1 build/signoff/full_b0.log; \
	else \
		$(foreach level,$(SIGNOFF_LEVELS),$(call full_signoff,$(call signoff_out,$(level)),signoff/$(level).toml) || status=1;) \
		true; \
	fi; \
	wait $$checks || { status=1; echo "own checks failed: see build/checks.log"; }; \
	grep -h '^PASS\|^FAIL' build/checks.log || true; \
	exit $$status

FORCE:

# FUNCTION
# The bench, its coverage and mutants, judged by the sign-off command. The goals are left to the
# whole run, since the die area among them needs a layout; the bench still prints the throughput.
# A run empties its folder, so each selection has its own.
.PHONY: function
function:
	$(SIGNOFF) run signoff/ece.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# PROJECT CHECKS
# Targets of the specification that the sign-off command does not measure. Each is seen to fail
# on a bad input in its -fails target.
include tools/checks.mk

CHECKS := $(BUILD)/checks
# Scan shift and the SLVT share are judged on the final netlist, utilisation on the placement that
# the plan's figure describes. The chains keep the order that stitching wrote.
SCAN_NETLIST ?= $(BUILD)/final/ece.v
SCAN_LISTING ?= $(BUILD)/place/scan_chains.txt
SLVT_LAYOUT ?= $(BUILD)/final/ece.def
CHECK_LAYOUT ?= $(BUILD)/place/ece.def
TIMING_LAYOUT ?= $(BUILD)/final/ece.def
# The timing checks read the routed parasitics; the final DEF adds only fillers to the same nets.
CHECK_SPEF ?= $(BUILD)/route/ece.spef
TIMING_SCRIPTS := scripts/timing_session.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: checks-placed checks-final check-scan check-scan-fails check-reset check-reset-netlist check-reset-fails \
	check-slvt check-slvt-fails check-utilisation check-utilisation-fails check-eco-size check-eco-size-fails \
	b0 eco-timing check-eco-change check-eco-change-fails check-hold-area check-hold-area-fails check-slvt-b0 \
	checks-b0 equivalence-b0 check-scan-b0 check-scan-b0-fails

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan: $(SCAN_NETLIST) $(SCAN_LISTING) scripts/scan_shift_tb.sv
	$(call scan_shift,$(CHECKS)/scan,$(SCAN_NETLIST),$(SCAN_LISTING))

# The shift must refuse a netlist in which one flop of chain 4 is bypassed.
check-scan-fails: $(SCAN_NETLIST) $(SCAN_LISTING) scripts/scan_shift_tb.sv tests/cases/scan_flop_bypassed.tcl
	mkdir -p $(CHECKS)/scan_case
	tclsh tests/cases/scan_flop_bypassed.tcl $(SCAN_NETLIST) $(SCAN_LISTING) $(CHECKS)/scan_case/bypassed.v
	if $(call scan_shift,$(CHECKS)/scan_case,$(CHECKS)/scan_case/bypassed.v,$(SCAN_LISTING)); then \
		echo "scan shift passed a bypassed flop"; exit 1; fi
	grep -q "^FAIL scan_shift: 1 of 16 chains" $(CHECKS)/scan_case/scan_shift.log
	grep -q "^chain 4: listed with [0-9]* flops, pattern arrives after [0-9]* clocks, inverted" $(CHECKS)/scan_case/scan_shift.log

# OUTPUTS KNOWN AFTER RESET
check-reset: $(RTL_FILES) scripts/reset_x_tb.sv
	$(call reset_x_rtl,$(CHECKS)/reset_rtl,$(RTL_FILES))

check-reset-netlist: $(BUILD)/synth/ece.v scripts/reset_x_tb.sv
	$(call reset_x_netlist,$(CHECKS)/reset_synth,$(BUILD)/synth/ece.v)

# The check must refuse a top whose host_cp_valid register has no reset.
check-reset-fails: scripts/reset_x_tb.sv tests/cases/reset_x_unreset_valid.sv
	if $(call reset_x,$(CHECKS)/reset_case,tests/cases/reset_x_unreset_valid.sv); then \
		echo "reset check passed an unreset valid"; exit 1; fi
	grep -q "^FAIL reset_x: 1 of 26 outputs unknown .*host_cp_valid" $(CHECKS)/reset_case/reset_x.log

# SLVT SHARE
check-slvt: $(SLVT_LAYOUT) scripts/slvt_share.tcl
	$(call slvt_share,$(CHECKS)/slvt_share.log,$(SLVT_LAYOUT))

check-slvt-fails: scripts/slvt_share.tcl tests/cases/slvt_heavy.v
	if $(call slvt_share,$(CHECKS)/slvt_share_case.log,tests/cases/slvt_heavy.v); then \
		echo "SLVT check passed 37.5%"; exit 1; fi
	grep -q "^FAIL slvt_share: 3 of 8 cells SLVT" $(CHECKS)/slvt_share_case.log

# UTILISATION AND DENSEST BIN
check-utilisation: $(CHECK_LAYOUT) scripts/utilisation.tcl
	$(call layout_check,scripts/utilisation.tcl,$(CHECKS)/utilisation.log,$(CHECK_LAYOUT),utilisation,)

# The check must refuse a layout with one 20 um bin packed past 80%.
check-utilisation-fails: $(CHECK_LAYOUT) scripts/utilisation.tcl tests/cases/crowded_bin.tcl
	if $(call layout_check,scripts/utilisation.tcl,$(CHECKS)/utilisation_case.log,$(CHECK_LAYOUT),utilisation,tests/cases/crowded_bin.tcl); then \
		echo "utilisation check passed a crowded bin"; exit 1; fi
	grep -q "^FAIL utilisation: .*densest 20 um bin" $(CHECKS)/utilisation_case.log

# PREDICTED B0 ECO SIZE
check-eco-size: $(TIMING_LAYOUT) scripts/eco_size.tcl scripts/eco_size_total.tcl $(TIMING_SCRIPTS)
	$(call timing_check,eco_size,$(CHECKS)/eco_size,$(TIMING_LAYOUT),func shift,SS FF,)

# The check must refuse the layout with its placement and repair buffers taken out.
check-eco-size-fails: $(TIMING_LAYOUT) scripts/eco_size.tcl scripts/eco_size_total.tcl $(TIMING_SCRIPTS) tests/cases/unbuffered_nets.tcl
	if $(call timing_check,eco_size,$(CHECKS)/eco_size_case,$(TIMING_LAYOUT),func,SS,tests/cases/unbuffered_nets.tcl); then \
		echo "ECO size check passed an unbuffered layout"; exit 1; fi
	grep -q "^FAIL eco_size: [0-9]* predicted cells" $(CHECKS)/eco_size_case/eco_size.log

checks-placed: check-scan check-scan-fails check-reset check-reset-netlist check-reset-fails \
	check-slvt check-slvt-fails check-utilisation check-utilisation-fails
checks-final: check-eco-size check-eco-size-fails
