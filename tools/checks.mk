# FOUR-STATE CHECK
# $(call xprop_sim,FILE LIST)
xprop_sim = $(SIM) sim --threads $(THREADS) --seed 1 --top tjd_xprop_tb -f $(1)

# SCAN SHIFT SIMULATION
# $(call scan_sim,FILE LIST)
scan_sim = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify --top tjd_scan_tb -f $(1)
