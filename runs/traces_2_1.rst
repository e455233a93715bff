Traces of release 2.1
=====================

Release 2.1 left four figures unexplained: 183 fewer timed endpoints and one more exception than
release 2.0, a worst port boundary that fell from +41.7 to +5.6 ps, 16.0 mW of SRAM power against
the specification's 8.4 mW, and clock buffer power given only as counts. We traced each on new
builds of both layouts, release 2.0 from ``5430527`` and release 2.1 from ``aaffc04`` (its final DEF
has the MD5 sum of record "Release 2.1"), with ``make flow`` on four threads. Their placements are
byte for byte the same. Each layout then had a sign-off run of the timing group, and 2.1 of the
power check too::

    signoff run signoff/tjd.toml --only timing,power -j 4 --out build/so/t21
    signoff run signoff/tjd.toml --only timing -j 4 --out build/so/t20
    signoff run signoff/tjd_950.toml --only timing,power -j 3 --out build/so/p950

Both ``tjd`` runs passed every check that they ran, and both gave the same timing figures as the
whole runs of records "Release 2.0" and "Release 2.1".

Timed endpoints
---------------

``scripts/endpoint_diff.py`` (``make endpoint-diff``) reads the endpoints that each run timed at
SS in each mode, lists those that one run has and the other lacks, and sorts each lost pin by kind
after tracing its driver through buffers and inverters in the 2.1 netlist. It fails on a lost pin
that is neither a spare flop's scan input nor a scan input fed by a spare flop, and its bad case
(``make endpoint-diff-cases``, a lost D pin) fails. The list is ``runs/endpoints_2_0_2_1.tsv``,
written by the script::

    func at SS: 19970 timed before, 19787 after; lost 183 (65 scan input after a spare flop,
        118 spare flop scan input); gained 0
    shift at SS: 19970 timed before, 19970 after; lost 0 (none); gained 0
    ENDPOINTS PASS: every lost endpoint is a spare flop's scan input or a scan input after one

The two modes add up to the sign-off figures, 39,940 and 39,757. Every lost endpoint is a scan
input in functional mode, where ``scan_en`` deselects it. No D pin, clock gate enable, SRAM pin or
port lost its check, and shift mode times every endpoint that it timed on 2.0.

- 118 pins are the scan inputs of the spare flops. From the tree stage on, each spare flop hangs
  behind its cluster's spare clock gate, whose enable is on ``scan_en``. In functional mode the gate
  stays closed, the flop has no clock, and its scan input is no timing endpoint.
- 65 pins are the scan inputs of the registers that follow a spare flop in a chain, 63 of them
  through one or two hold buffers. The functional constraints hold each unused spare flop's output
  at 1 (section SPARE FLOPS of the common functional constraints), so these scan inputs are
  constant.

The exception that 2.1 adds is that one ``set_case_analysis 1`` on the outputs of the 118 unused
spare flops. Apart from it, the effective functional SDCs of the two runs differ only in the
register that each port delay takes as its reference pin.

Port boundary
-------------

The port boundary of our clock check times the sample and decision ports against neighbours whose
clock arrives 350 ps after the root. We ran it at SS with the 950 MHz constraints on both layouts,
on each run's SS extraction, and reported the worst sample paths with the clock expanded
(``scripts/port_trace.tcl``)::

    2.0: port smp_ setup at SS: boundary +41.7 ps, sign-off +56.0 ps, smp_valid -> u_input.window_idle[6]
    2.1: port smp_ setup at SS: boundary +5.6 ps, sign-off +27.0 ps, smp_valid -> u_input.window_idle[12]

The sign-off slack fell by about as much, so the neighbours' depth is not the cause. For
``u_input.window_idle[12]``, the worst register on 2.1:

.. list-table::
   :header-rows: 1

   * - At SS, 950 MHz constraints (ps)
     - 2.0
     - 2.1
     - Change
   * - Clock at the register (late arrival, our check)
     - 334.2
     - 330.2
     - -4.0
   * - Data path from ``smp_valid`` to D
     - 354.2
     - 391.8
     - +37.6
   * - Sign-off slack
     - +64.5
     - +27.0
     - -37.5

The register sits 4 ps earlier in the band, but the data path is 37.6 ps slower. On 2.0 the setup
repair of the tree stage restructured the cone between the valid flag and the idle counter. Its
path runs through four ``remap`` cells (``remap5145``, ``remap5189``, ``remap5273`` and
``remap5283``), which first appear in 2.0's tree stage database, and through no full adder. On 2.1
the same repair left the cone as synthesis built it, and the path runs through two full adders
whose carry outputs take 56.7 ps, where the two remapped cells in their place on 2.0 take 31.8 ps. The repair works on violating paths only (setup
margin 0), and we did not trace which violating path led it into this cone on 2.0.

All 216 sample registers lie at 328.1 to 341.5 ps on 2.1 (327.1 to 341.4 ps on 2.0), mean 331.5 ps
(333.5 ps). Moving them to the top of the band would give back at most the 4 ps, not the 36 ps, so a
change of the tree stage's targets cannot restore the margin, and the layout stays as it is. The
path passes at every corner and grade, and the trace is the record.

SRAM power
----------

``make power-breakdown`` reads a sign-off folder with its power and timing figures. Its SRAM
table and the new split of the macro group:

.. list-table::
   :header-rows: 1

   * - Part of the macro group (mW)
     - 850 MHz
     - 950 MHz
   * - Dynamic power from the views (clock pin, other pins, output switching)
     - 6.70
     - 7.42
   * - Leakage from the views
     - 0.90
     - 0.90
   * - Added by the limits (1.2 and 1.35 mW a macro, whatever the activity)
     - 8.40
     - 9.45
   * - Macro group of sign-off
     - 16.00
     - 17.78
   * - Workload power of sign-off (signed)
     - 36.61
     - 40.63
   * - Without the views' dynamic part (estimate)
     - 29.91
     - 33.21

The macro group is the sum of both, so energy is counted twice. The specification's 1.2 mW is the
power of a whole macro at full activity (section Power of the faster grade), and its budget counts
the SRAMs' leakage apart from it. The views then charge the same accesses again: 1.345 pJ on each
edge of a survivor bank's clock pin alone gives it 1.32 mW at its 62 accesses per 100 cycles. Taking the
specification's term as the macro's dynamic power and dropping the views' dynamic part gives the
estimates in the last row. Taking the views alone instead gives 28.21 and 31.18 mW. Sign-off's
figure stays the signed one, and both estimates rest on typical-only SRAM views.

Clock buffer power
------------------

The same breakdown now lists every cell of both trees by clock, cell and threshold voltage, from
sign-off's per-instance power at TT on the workload. Every clock buffer is LVT:

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Count
     - 850 MHz (mW)
     - 950 MHz (mW)
   * - core_clk ``BUFx12``
     - 74
     - 0.82
     - 0.92
   * - core_clk ``BUFx10``
     - 2
     - 0.01
     - 0.01
   * - core_clk ``BUFx8``
     - 295
     - 1.60
     - 1.77
   * - core_clk ``BUFx5``
     - 1
     - 0.01
     - 0.01
   * - core_clk ``BUFx4``
     - 398
     - 1.21
     - 1.35
   * - core_clk ``BUFx4f``
     - 3
     - 0.01
     - 0.01
   * - core_clk ``BUFx3``
     - 16
     - 0.04
     - 0.04
   * - core_clk ``BUFx2``
     - 25
     - 0.02
     - 0.03
   * - hclk ``BUFx12``, ``BUFx8``, ``BUFx4``
     - 15, 7, 1
     - 0.03
     - 0.03
   * - All clock buffers
     - 837
     - 3.76
     - 4.17
   * - Clock gates: 318 LVT, 138 RVT
     - 456
     - 0.47 and 0.06
     - 0.52 and 0.07

The register clock pins draw 4.11 mW (4.55 mW at 950 MHz), so the trees with their gates and pins
take 8.40 mW (9.32 mW). The RVT gates are the 59 spare gates and 79 register-bank gates.

What went unchecked
-------------------

- The endpoint lists were compared at SS only, where sign-off writes them.
- We did not trace why the tree stage's repair remapped the sample cone on 2.0 and not on 2.1.
- The SRAM estimates rest on typical-only views and on the specification's assumed figure.
