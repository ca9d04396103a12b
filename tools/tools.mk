# The commands that the machine must have
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# SYNTHESIS
# $(call synthesize,RTL_FILES,LOG)
synthesize = gatesyn tools/synth.tcl $(1) > $(2) 2>&1

# PLACE AND ROUTE
# At the layout's fixed thread count, which the flow's settings also set.
# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1

# SIMULATOR
# Four-state simulation with the kit's cell models and our own macro models as
# libraries. $(call simulate,FILE_LIST,LOG,PLUSARGS)
simulate = poppy sim -f $(1) $(addprefix -v ,$(SIM_LIBRARIES)) --timescale 1ns/1ps --seed 1 --threads $(THREADS) $(3) > $(2) 2>&1

# The top bench, once for each run that design.json lists.
# $(call run_bench,LOG_DIR)
run_bench = python3 tools/bench.py --log-dir $(1) $(addprefix --library ,$(SIM_LIBRARIES))

# The top bench with another top module beside it, once for each entry of a
# run list. Each run gets +PLUSARG=LOG_DIR/RUN for the files that it writes.
# $(call run_bench_beside,DESIGN_JSON,RUN_LIST,LOG_DIR,LIBRARIES,FILE,TOP,PLUSARG)
run_bench_beside = python3 tools/bench.py --design $(1) --runs $(2) --log-dir $(3) $(addprefix --library ,$(4)) \
  --add-file $(5) --add-top $(6) --prefix-plusarg $(7)

# EQUIVALENCE
# HELD_INPUTS are NAME=VALUE, and MOVED_REGISTERS are RTL_NAME=INSTANCE for
# registers that the netlist keeps in other flops, such as an ECO's spare flops.
# $(call prove_equal,NETLIST,SYNTHESIS_DIR,WORK_DIR[,DESIGN_JSON[,HELD_INPUTS[,MOVED_REGISTERS]]])
prove_equal = python3 tools/eqcheck/run_job.py --netlist $(1) --synth $(2) --work $(3) --threads $(THREADS) \
  $(if $(4),--design $(4)) $(addprefix --hold ,$(5)) $(foreach move,$(6),--register '$(move)')

# The same proof on a planted fault, which passes only when the checker finds
# the difference. Same arguments as prove_equal.
prove_different = $(call prove_equal,$(1),$(2),$(3),$(4),$(5),$(6)) --expect different

# A layout netlist against a gate-level golden (such as the synthesis of the
# same RTL), register by register. LIBRARIES is a file that lists the Liberty
# views, and LOCKUPS are patterns of scan lockup latches that feed only SI pins.
# $(call prove_netlists_equal,GOLDEN,NETLIST,LIBRARIES,WORK_DIR[,HELD_INPUTS[,LOCKUPS]])
prove_netlists_equal = python3 tools/eqcheck/netlists_job.py --golden $(1) --netlist $(2) --libraries $(3) \
  --work $(4) --threads $(THREADS) $(addprefix --hold ,$(5)) $(foreach lockup,$(6),--cut-lockup '$(lockup)')
prove_netlists_different = $(call prove_netlists_equal,$(1),$(2),$(3),$(4),$(5),$(6)) --expect different
