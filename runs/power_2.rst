.. ==========================================================================
.. power_2.rst  Power recovery trials of release 3.0
.. ==========================================================================

====================================
Power recovery trials of release 3.0
====================================

1. Cause and plan
=================

The power record of release 2.1 (``runs/power_1.rst``) puts 23.67 of the
slice's 50.68 mW on the table SRAMs' clock pins and 3.06 mW on the clock
tree and its 435 clock gates, and 11.84 mW of the engine's own 38.3 mW on
the codebook SRAMs' clock pins. The slice goal of 45.6 mW asks for 5.1 mW.
Gating the SRAM clocks on their chip enables can give at most 18% of the
table SRAMs' clock pin power, about 4.3 mW, so the rest had to come from
the clock distribution.

The slice trials below ran the committed flow with one change at a time,
each in a build folder of its own, from synthesis to GDS, with sign-off's
power check (``signoff run signoff/pqs_slice.toml --only power``) on the
final layout. A run at 8 threads of trial B gave the same layout in every
figure as the run at 4 threads. Slack and cell figures are the layout
tool's, at SS on its own extraction for setup and at FF for hold. Cells are
standard cells as the targets check counts them.

2. Slice trials
===============

The following table gives the slice trials.

=====  ===================================================  ========  ========  =========  =========
Trial  Change                                               Power     Cells     Setup SS   Hold FF
                                                            (mW)                (ps)       (ps)
=====  ===================================================  ========  ========  =========  =========
\-     release 2.1 (release_8)                              50.68     25,669    +32.4      +10.0
A      SRAM clocks gated on the chip enable                 46.29     25,996    +37.2      +9.7
C      A, and gates of up to 32 registers (248 gates)       45.93     26,436    +46.3      +9.3
B      A, and gates of up to 64 registers (159 gates)       45.36     26,273    +44.7      +10.0
D      B, and leaf buffers of the tree all BUFx12f          45.43     26,114    +36.2      +9.4
E      B, and hold repair with HB3 and HB4 only             45.44     26,125    +45.1      +8.3
F      B, and hold repair with HB4 only                     45.44     26,123    +45.5      +9.1
H      E, and no buffers for hold repair                    45.42     26,156    +44.6      +6.8
M2     B, and 2 ps of hold margin on global routes          \-        26,257    +45.9      +10.0
P      B, and 30 ps of setup margin at placement            45.44     26,251    +38.0      +8.1
Q      P, and 10 ps of setup margin at the tree             45.49     26,200    +29.6      +8.0
G      B, and the tree's useful skew up to 20 ps            45.36     26,273    +44.7      +10.0
R      B, and the tree's skew on purpose up to 20 ps        45.36     26,273    +44.7      +10.0
S      B, and the copied registers built 12 ps late         45.79     25,948    +41.1      +8.9
U      B, and one buffer behind the gates of shadows and    45.36     25,569    +42.0      +7.3
       queue
V      B, and one buffer behind the shadows' gates, SRAM    45.40     25,464    +42.3      +9.7
       gates two tree levels up
W      V, and one gate for each enable (115 gates)          45.21     25,383    +35.3      +7.6
X1     W, and a skew limit of 45 ps                         45.28     25,412    +42.4      +10.0
X2     W, and a slew aim 1.33 times looser                  45.20     25,725    +32.5      +9.7
=====  ===================================================  ========  ========  =========  =========

The SRAM gates (A) took 4.39 mW. Fewer gates on the free-running clock (C,
B, W) took another 0.36 to 1.08 mW, because each gate takes the full clock
at its own pin and at the tree above it: with one gate for each enable the
free tree fell from 148 to 83 buffers and from 2.02 to 0.95 mW. A gate with
a tree behind it clocks its registers later than a gate that drives them
directly, and the lanes copy their shadows whole over one inverter
(``lane_codes`` from ``shadow_codes``, 1,024 bits a slice). In trial B that
copy needed 616 hold cells and the slice grew by 604 cells, which put four
slices and the top 1,269 cells over the targets check's window. Margins,
delay cell choice and the tree's skew options (D to R) moved the count by
at most 167 cells. Building the copied registers late through the tree (S)
fixed the copies but made the whole tree 58 ps later and cost 0.43 mW. One
buffer behind each shadow gate (V, W) delays only the copy's source, where
the buffer toggles in 5% of cycles, and took the copy's hold cells from 616
to 36 (V) and 13 (W). The queue was left out of it in V, because it is the
copy's target from the link register, not its source.

Trial W is the flow of release 3.0. Its ECO slice, made by the ECO script
on W's routed slice, drew 45.56 mW, because the ECO's pointer rule scans
the same list in 0.6% fewer cycles. That is 0.04 mW under the goal.

3. Items measured and not changed
=================================

The 128 entry nets from the bank read registers to the crossbar are
5,280 um long on trial B's routed slice, 29 um a net near banks 0, 1 and 6
and up to 66 um a net from bank 4. Their switching power is 0.12 mW, so a
crossbar between the bank rows could save at most about half of that, and
it was not tried.

Leakage is 1.07 mW a slice, of which 1.03 mW is the SRAM views', so cells
with less leakage would gain under 0.04 mW and were not tried.

No gate costs more than it saves. The gates with the highest enable rate
(the bank read's, 82%) drive 13 registers each and save 18% of their
clock power, about 4 uW a gate, against about 1.3 uW of the gate's own.

4. Not checked here
===================

The trials ran sign-off's power check alone. Timing, equivalence and the
other checks of the chosen flow come from the release run.
