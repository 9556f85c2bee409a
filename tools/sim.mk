# Four-state simulation

# The scan shift and unknown-value checks start from an all-unknown state in
# poppy. Netlists run on the kit's cell models with their specify blocks off.
FOUR_STATE_SIM = poppy sim --threads 4 -nospecify --seed 1
FINAL_NETLIST = $(PNR_RESULTS)/6_final.v
