# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# An SDC file may read only below its own folder and a few named ones. A speed grade's SDC files
# read their release's from a sibling folder, so DESIGN_DIR names the constraints' folder.
run_synth = DESIGN_DIR=$(CURDIR)/constraints $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# Constraints that synthesis could not apply are only warnings (SDC-002) there, so the log is checked.
# Register names. Synthesis names a register's instance after its RTL signal, with a suffix for
# the kind of register it inferred. Layout scripts that find or create registers by name take
# these from the environment: a format for a register without reset and one for a register
# cleared by an asynchronous active-low reset (%s is the RTL name), and a regular expression that
# matches any register's instance name, with the RTL name as its first group.
export REGISTER_NAME_PLAIN := %s$$_DFF_P_
export REGISTER_NAME_CLEARED := %s$$_DFF_PP0_
export REGISTER_NAME_PATTERN := ^(.*)[$$]_[A-Z0-9]+(_[A-Z0-9]+)*_$$

check_synth_log = if grep -q 'SDC-002' $(1); then grep 'SDC-002' $(1); echo "synthesis: constraints not applied"; exit 1; fi

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(NUM_THREADS) -no_splash -exit
run_pnr = mkdir -p $(dir $(2)) && $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# PICTURES
PICTURE_TOOL := openroad
run_picture = mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -threads $(NUM_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# GDS MERGE
GDS_TOOL := klayout
run_gds = mkdir -p $(dir $(2)) && $(GDS_TOOL) -zz -r $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIMULATION
SIM_TOOL := poppy
run_sim = $(SIM_TOOL) sim $(1)

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. The scan enable is held off, and the scan
# outputs, which the RTL ties low, are taken off both sides.
EQUIV_TOOL := eqcheck
.PHONY: eqcheck
eqcheck: equivalence

EQUIV_JOB := tools/eqcheck.yaml.in
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(SETUP_LIB) $(foreach port,$(SCAN_OUT_PORTS),--remove-port $(port)) \
	  $(foreach box,$(BLACKBOXES),--blackbox $(box)) -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	tclsh scripts/remove_ports.tcl $(2) $(1)/in/netlist.v $(TOP) $(SCAN_OUT_PORTS)
	cp -r $(3) $(1)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(SETUP_LIB)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(CLOCK_PORTS))|g' \
	  -e 's|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|g' -e 's|@THREADS@|$(NUM_THREADS)|g' $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
endef
