Power of release 1.0
====================

The sign-off power check of release 1.0 (the whole run of ``make signoff`` from a clean checkout of
commit ``ed9d8ef``, run record "Release 1.0") gives 45.77 mW for the workload (``test=workload``,
20,530 ns, 17,458 core_clk cycles at 1,176 ps, typical corner, sign-off extraction, activity from
the workload on the routed netlist). This record breaks that figure down.

How it was made
---------------

``make power-breakdown`` on that run's folder: ``scripts/flop_clock_power.tcl`` (OpenROAD, one
thread, 7 minutes) reads the run's layout, extraction, port loads and pin activities with the kit's
typical views and computes each register's and clock gate's internal power twice, once with every
pin's activity and once with the activities of all pins but the clock pin set to zero; the second
figure is the clock pin's share. ``scripts/power_breakdown.py`` then reads the run's instance power
table, activities, routed netlist and report figures, traces the clock network from the two clock
ports through buffers, inverters and gates, gives each combinational cell the unit of the first
register or macro that its output reaches, and splits each SRAM's internal power between its clock
pin and its other pins by the energies in its Liberty view and the pins' toggle rates. It stops
with exit 1 when the parts do not add up to the run's power within 1% (they add up to 45.77 mW
here) or a line cannot be read, and the bad case in ``tests/cases/power`` is seen to fail.

The tables below are the script's output (generated; ``--banks 16``), unchanged.

**Totals of the sign-off run**

==============================  ======  ===========  ============  ==========  ========
kind                            cells   internal mW  switching mW  leakage mW  total mW
==============================  ======  ===========  ============  ==========  ========
SRAM                            7       16.02        0.03          0.90        16.95   
clock buffers                   600     1.53         2.13          0.00        3.67    
clock gates                     390     0.31         0.24          0.00        0.55    
combinational                   47636   3.20         4.70          0.03        7.92    
fill and taps                   82948   0.00         0.00          0.00        0.00    
registers                       9415    6.88         1.39          0.01        8.27    
SRAM power added by the limits  7                                              8.40    
sum                             140996                                         45.77   
==============================  ======  ===========  ============  ==========  ========

Sign-off figures: power 45.77 mW, macro 25.35, clock 4.22, sequential 8.27, combinational 7.92, leakage 0.94 mW; workload 20530 ns, 17458 core_clk cycles.

**SRAM macros**

===================================  ===============  ====================  =======================  ============  =============  ============  ==========  ========  ========  ==========
instance                             macro            accesses /100 cycles  clock edges /100 cycles  clock pin mW  other pins mW  switching mW  leakage mW  added mW  total mW  clock gate
===================================  ===============  ====================  =======================  ============  =============  ============  ==========  ========  ========  ==========
u_adapt.u_zone_table.u_macro         fakeram7_64x256  0.0                   100.0                    2.29          0.00           0.00          0.13        1.20      3.62      none      
u_delay.g_bank[0].u_bank.u_macro     fakeram_256x64   20.8                  100.0                    2.22          0.07           0.00          0.13        1.20      3.62      none      
u_delay.g_bank[1].u_bank.u_macro     fakeram_256x64   20.8                  100.0                    2.22          0.07           0.00          0.13        1.20      3.62      none      
u_survivor.g_bank[0].u_bank.u_macro  fakeram7_256x32  62.7                  100.0                    2.17          0.12           0.01          0.13        1.20      3.63      none      
u_survivor.g_bank[1].u_bank.u_macro  fakeram7_256x32  62.6                  100.0                    2.17          0.12           0.00          0.13        1.20      3.62      none      
u_survivor.g_bank[2].u_bank.u_macro  fakeram7_256x32  61.9                  100.0                    2.17          0.12           0.01          0.13        1.20      3.63      none      
u_survivor.g_bank[3].u_bank.u_macro  fakeram7_256x32  62.4                  100.0                    2.17          0.12           0.00          0.13        1.20      3.62      none      
===================================  ===============  ====================  =======================  ============  =============  ============  ==========  ========  ========  ==========

**Clock trees**

==============================  =====  ====
part                            cells  mW  
==============================  =====  ====
clock buffers                   600    3.67
clock gates                     390    0.55
register clock pins (internal)  9415   4.09
sum                                    8.31
==============================  =====  ====

**Registers and combinational logic by unit (dynamic power; register clock pins shown apart)**

============================  =====  ============  ===================  ================  ==========  ========
unit                          cells  registers mW  of it clock pins mW  combinational mW  leakage mW  total mW
============================  =====  ============  ===================  ================  ==========  ========
input                         911    0.26          0.12                 0.09              0.00        0.35    
branch metrics                28929  6.58          3.21                 4.55              0.02        11.16   
add-compare-select            7302   0.40          0.18                 1.98              0.00        2.38    
survivor store and traceback  4605   0.37          0.18                 0.57              0.00        0.93    
delay                         507    0.14          0.07                 0.04              0.00        0.18    
adaptation and lookup         8438   0.50          0.31                 0.49              0.00        0.99    
bus and registers             2354   0.02          0.02                 0.01              0.00        0.03    
not traced to a unit          4005   0.00          0.00                 0.17              0.00        0.17    
============================  =====  ============  ===================  ================  ==========  ========

**Register banks by clock gate, grouped over generate indices (per 100 core_clk cycles; data changes are a register's output toggles)**

======================================  =====  =========  ===========  ===========  =================  ============  =============  =======
bank                                    gates  registers  enable duty  gated edges  mean data changes  most changes  clock pins mW  bank mW
======================================  =====  =========  ===========  ===========  =================  ============  =============  =======
u_bmu.g_slice[*].u_slice.u_step_gate    32     2624       83.2         83.2         28.1               41.2          1.85           3.97   
u_branch.g_state[*].u_gate              16     1856       83.2         83.2         33.9               42.5          1.30           2.74   
u_adapt.u_step_gate                     1      382        83.3         83.3         12.4               83.2          0.27           0.44   
u_acs.u_metric_gate                     1      256        80.3         80.3         34.0               43.0          0.18           0.41   
ungated (input)                         0      128        100.0        100.0        31.9               40.4          0.11           0.24   
u_survivor.u_control_gate               1      140        83.3         83.3         1.2                83.2          0.10           0.13   
u_survivor.g_hold[*].u_hold_gate        2      128        41.6         41.6         17.3               21.6          0.04           0.10   
u_bmu.u_step_gate                       1      70         83.3         83.3         25.9               83.2          0.05           0.09   
u_traceback.g_slot[*].u_slot_gate       128    256        0.6          0.6          0.3                0.4           0.00           0.09   
u_adapt.g_work[*].u_variance_gate       32     640        5.1          5.1          1.1                3.5           0.03           0.09   
u_delay.u_data_gate                     1      60         83.2         83.2         27.3               40.4          0.04           0.08   
u_bmu.g_slice[*].u_slice.u_weight_gate  32     256        2.7          2.7          0.6                1.2           0.01           0.08   
u_survivor.u_data_gate                  1      34         83.2         83.2         28.1               40.5          0.02           0.06   
u_bmu.g_slice[*].u_slice.u_log_gate     32     256        2.7          2.7          0.5                1.2           0.01           0.06   
u_traceback.u_snapshot_gate             1      224        0.8          0.8          0.3                0.5           0.00           0.04   
u_delay.g_lane[*].u_lane_gate           4      60         20.8         20.8         8.0                10.3          0.01           0.03   
35 other groups                         105    2045                                                                  0.07           0.19   
======================================  =====  =========  ===========  ===========  =================  ============  =============  =======

Enable duty and gated edges are weighted by the registers of each gate; a bank's power is its registers' and its gate's, without the clock buffers between them.

Reading
-------

- SRAMs: 25.35 mW, 55% of the total. Each macro's view charges 1.345 pJ at each rising and each
  falling edge of its clock pin, whether or not the macro is accessed, so the seven clock pins take
  15.4 mW at 100 edges per 100 cycles, against 0.05 accesses per 100 cycles of the zone table, 20.8 of each delay
  bank and 62 to 63 of each survivor bank (three of the four banks serve each step: write, merge and
  decode). The other pins take 0.6 mW, leakage 0.9 mW, and the 1.2 mW per macro that the limits add
  8.4 mW; the last two do not depend on the design.
- Clock trees: 8.3 mW in all, of which the 600 buffers take 3.7 mW (their internal power and the
  wires and pins they drive), the 390 clock gates 0.55 mW and the registers' own clock pins 4.1 mW.
- Units: the branch-metric unit (BMU slices and the per-state branch sums) takes 11.2 mW, 6.6 of it
  in 4,480 registers behind the step gates; the add-compare-select 2.4 mW, survivor store and
  traceback 0.9, adaptation and lookup 1.0, input 0.35, delay 0.2 and bus and registers 0.03 mW.
- Register banks: every large bank is gated by the step (83.2 of 100 cycles are steps in the
  workload, fill steps included), and their registers change in 28 to 34 of those 100 cycles on
  average, since a metric word changes in nearly every step while each of its bits changes in about
  a third. The adaptation's step-gated bank is the one whose gate is open far more often than its
  data change (83.3 against 12.4), but its registers take 0.44 mW in all. Banks with rare enables
  (weights, logs, variance sets, traceback slots, snapshot) already toggle their clocks rarely.
- Leakage at the typical corner is 0.94 mW, 0.90 of it the SRAMs': cells leak 0.04 mW.

Cycle counts use the activity of the run: an SRAM's accesses are the share of time that its chip
enable is high, and its clock edges the rising edges at its clock pin; a bank's enable duty is the
share of time that its gate's enable is high, weighted by the bank's registers.
