# FOUR-STATE CHECK
# $(call xprop_sim,FILE LIST)
xprop_sim = $(SIM) sim --threads $(THREADS) --seed 1 --top tjd_xprop_tb -f $(1)
