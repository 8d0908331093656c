# PROJECT CHECKS
# Each run's log ends with its exit status, which the result script reads. A run that outlasts
# CHECK_TIMEOUT seconds is stopped and fails.
CHECK_TIMEOUT ?= 1800

# Benches run in four states from a file list. The file list holds the defines, the model
# libraries, whose modules are never tops, and the sources.
sim_file_list = { $(foreach define,$(1),echo '-D$(define)';) $(foreach library,$(2),echo '-v $(library)';) \
  $(foreach source,$(3),echo '$(source)';) } > $(4)
check_sim = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps > $(3) 2>&1; \
  echo "exit $$?" >> $(3)

# The same with the build and the run held to NUM_THREADS threads, for benches that run long.
check_sim_pinned = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) > $(3) 2>&1; echo "exit $$?" >> $(3)

# Timing and netlist scripts run in the router.
check_pnr = timeout $(CHECK_TIMEOUT) $(PNR) $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)

# GDS scripts run in KLayout.
check_gds = timeout $(CHECK_TIMEOUT) $(GDS_TOOL) -zz -r $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)

# Equivalence of one module across two releases. The later release's module $(2) (sources $(4)) is
# synthesized alone, and its netlist is proved against the earlier release's module (sources $(3))
# and against its own RTL, so the two RTL versions are proved equal. Registers pair one to one by
# name, $(6) is held at 0 and $(5) are the clocks. Against the earlier release each clock gate of the
# library stands for the enable of the flops behind it, as the earlier release's enable muxes did.
# Each proof writes $(1)/earlier.log or $(1)/own.log with its result and exit status. A reference or
# synthesis that stops writes neither and ends the target.
define module_equivalence
rm -rf $(1) && mkdir -p $(1)/earlier/in $(1)/own/in && \
$(SYNTH_TOOL) ref --top $(2) --lib $(SETUP_LIB) -o $(1)/earlier/in/reference.v $(3) > $(1)/earlier/reference.log 2>&1 && \
$(SYNTH_TOOL) ref --top $(2) --lib $(SETUP_LIB) -o $(1)/own/in/reference.v $(4) > $(1)/own/reference.log 2>&1 && \
$(SYNTH_TOOL) -e 'set_thread_count $(NUM_THREADS)' 'read_liberty $(SETUP_LIB)' 'read_rtl -top $(2) $(4)' \
  'set_design_rules -same_polarity' set_keep_registers 'set_register_policy keep' \
  'synthesize -stages $(1)/own/in/stages' 'write_netlist $(1)/own/in/netlist.v' > $(1)/synthesis.log 2>&1 && \
cp -r $(1)/own/in/netlist.v $(1)/own/in/stages $(1)/earlier/in && \
for job in earlier own; do \
  sed -e 's|@TOP@|$(2)|g' -e 's|@LIBERTY@|$(SETUP_LIB)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(5))|g' \
    -e 's|@SCAN_ENABLE@|$(6)|g' -e 's|@THREADS@|$(NUM_THREADS)|g' $(EQUIV_JOB) > $(1)/$$job/job.yaml; \
  echo 'registers: paired' >> $(1)/$$job/job.yaml; \
  if [ $$job = earlier ]; then echo 'clock_gates: as_enables' >> $(1)/$$job/job.yaml; fi; \
  start=$$(date +%s); \
  (cd $$(realpath $(1)/$$job) && timeout $(CHECK_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  { grep -o 'Verdict: .*' $(1)/$$job/run.log | tail -1 | cut -c1-240; \
    case $$status in \
      0) echo "RESULT PASS equal, registers paired, in $$seconds s";; \
      1) echo "RESULT FAIL not equivalent: $$(sed -n 's/.*"why": *"\([^;"]*\).*/\1/p' $(1)/$$job/report.json)";; \
      *) echo "RESULT FAIL no proof (exit $$status) after $$seconds s";; \
    esac; echo "exit $$status"; } > $(1)/$$job.log; \
done
endef
