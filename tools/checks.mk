# How the project's own checks run. The Makefile names the checks and their inputs, these lines
# the programs and their options. Every check prints one PASS or FAIL line, and its recipe fails
# unless the log holds that PASS line, so that a crash, a time-out or a script error fails too.

POPPY ?= poppy
CHECK_THREADS ?= 2
CHECK_TIMEOUT := timeout 3600

# SIMULATION MODELS
# The kit has models of its RVT cells only. LVT and SLVT cells share their function, so the
# simulations read a copy of the netlist that names the RVT twins.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix -v $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_64x256.v models/fakeregfile_64x64.v

# Filler and tap cells of a final netlist have no model and no pins, so they are left out.
# $(1): netlist, $(2): copy
rvt_netlist = mkdir -p $(dir $(2)) && sed -E -e '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' 	-e 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(1) > $(2)

# $(1): log, $(2): check name
passed = grep -q '^PASS $(2):' $(1)

# SCAN SHIFT
# $(1): folder, $(2): netlist, $(3): chain listing
scan_shift = \
	$(call rvt_netlist,$(2),$(1)/netlist.v) && \
	$(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top scan_shift_tb scripts/scan_shift_tb.sv \
		$(1)/netlist.v $(CELL_MODELS) $(MACRO_MODELS) +chains=$(3) 2>&1 | tee $(1)/scan_shift.log && \
	$(call passed,$(1)/scan_shift.log,scan_shift)

# RESET TO KNOWN OUTPUTS
# The RTL takes the models of the kit cells that it instantiates (clock gate, reset bypass), a
# netlist every cell model.
# $(1): folder, $(2): sources
reset_x = \
	mkdir -p $(1) && \
	$(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top reset_x_tb scripts/reset_x_tb.sv \
		$(2) 2>&1 | tee $(1)/reset_x.log && \
	$(call passed,$(1)/reset_x.log,reset_x)
reset_x_rtl = $(call reset_x,$(1),$(2) $(CELL_MODELS) $(MACRO_MODELS))
reset_x_netlist = \
	$(call rvt_netlist,$(2),$(1)/netlist.v) && \
	$(call reset_x,$(1),$(1)/netlist.v $(CELL_MODELS) $(MACRO_MODELS))

# SLVT SHARE
# $(1): log, $(2): netlist or DEF
slvt_share = mkdir -p $(dir $(1)) && tclsh scripts/slvt_share.tcl $(2) 2>&1 | tee $(1) && $(call passed,$(1),slvt_share)

# LAYOUT CHECKS
# The layout program reads a DEF and is told its inputs by environment variables, since it passes
# no arguments to a script. CHECK_CASE names an edit for the tests of the checks.
# $(1): script, $(2): log, $(3): layout, $(4): check name, $(5): case edit or nothing
layout_check = \
	mkdir -p $(dir $(2)) && \
	LAYOUT=$(3) $(if $(5),CHECK_CASE=$(5)) $(CHECK_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) \
		-exit $(1) 2>&1 | tee $(2) && \
	$(call passed,$(2),$(4))

# TIMING CHECKS
# One session of the open timer for each mode and corner, because sign-off runs the same timer and
# the layout program's slew report leaves out pins that the open timer lists. Each session writes
# a listing that ends in a line "complete", and a summary judges them together, so that a session
# that stops leaves no listing or an incomplete one and fails the check. CHECK_SPEF, when set,
# replaces estimated wires.
# $(1): script, $(2): folder, $(3): layout, $(4): modes, $(5): corners, $(6): case edit or nothing
timing_sessions = \
	rm -rf $(2) && mkdir -p $(2) && \
	$(foreach mode,$(4),$(foreach corner,$(5), \
		{ MODE=$(mode) CORNER=$(corner) LISTING=$(2)/$(mode)_$(corner).txt LAYOUT=$(3) \
		$(if $(6),CHECK_CASE=$(6)) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
		$(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) \
		> $(2)/$(mode)_$(corner).log 2>&1 || grep -h '^FAIL' $(2)/$(mode)_$(corner).log || true ; } ; ))

# $(1): folder, $(2): modes, $(3): corners
timing_listings = $(foreach mode,$(2),$(foreach corner,$(3),$(1)/$(mode)_$(corner).txt))

# $(1): check name, $(2): folder, $(3): layout, $(4): modes, $(5): corners, $(6): case edit or nothing
timing_check = \
	$(call timing_sessions,scripts/$(1).tcl,$(2),$(3),$(4),$(5),$(6)) \
	tclsh scripts/$(1)_total.tcl $(call timing_listings,$(2),$(4),$(5)) 2>&1 | tee $(2)/$(1).log && \
	$(call passed,$(2)/$(1).log,$(1))
