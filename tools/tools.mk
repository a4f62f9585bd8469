GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS := 8

# SYNTHESIS
# $(1): output folder, $(2): sources
synthesis = $(GATESYN) tools/synth.tcl $(1) $(2) 2>&1 | tee $(1)/synth.log

# LAYOUT
# $(1): stage script, $(2): log
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# OPEN TOOLS
# $(1): script, $(2): log; openroad exits 0 after a script error, so the script exits itself.
open_layout = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# The GDS is merged by KLayout's Python module.
# $(1): stream manifest, $(2): DEF, $(3): GDS, $(4): log
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
stream_gds = $(PYTHON_KLAYOUT) flow/gds.py $(1) $(2) $(3) 2>&1 | tee $(4)

# EQUIVALENCE
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.tcl
# The check runs in the real folder behind build/, with its inputs one folder below. The scan
# outputs leave both sides, scan_en is held at 0, both clocks are listed, and the run starts from
# both resets. Only exit code 0 passes.
# $(1): folder, $(2): RTL sources, $(3): netlist without scan outputs, $(4): synthesis stages
equivalence = \
	rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top ece $$(tclsh tools/eqcheck_job.tcl libs) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) && \
	cp $(3) $(1)/in/ece.v && cp -r $(4) $(1)/in/stages && \
	tclsh tools/eqcheck_job.tcl job $(1)/in/ref.findings > $(1)/job.yaml && \
	cd $(1) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# SIGN-OFF
# $(1): layout, $(2): folder
early_signoff = $(SIGNOFF) run signoff/ece.toml --early $(1) --out $(2)
# Four cores keep a whole run of this size within the machine's memory.
# $(1): folder, $(2): configuration. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
full_signoff = mkdir -p $(dir $(1)) && $(SIGNOFF) run $(2) -j 4 $(SIGNOFF_FLAGS) --out $(1) 2>&1 | tee $(1).log
