# GATE-LEVEL SIMULATION
# A netlist runs from X on the cell and macro models given as libraries. The
# specify blocks are off, because the kit's cell models carry no delays.
# $(call simulate_netlist,FILE_LIST,LIBRARIES,LOG,PLUSARGS)
simulate_netlist = poppy sim -f $(1) $(addprefix -v ,$(2)) -nospecify --seed 1 \
  --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1
