SRAM pin access and the stacked SRAMs
=====================================

The first detailed route stopped at once on the SRAM pins::

    [ERROR DRT-0073] No access point for u_linebuf.u_bank4.u_ram/rd_out[0] (fakeram7_256x256).
    4056 pins have none

The floorplan makes the M4 tracks with the technology LEF's offset (3 nm on a 48 nm pitch). The SRAM pins
are 24 nm wide and centred 12 nm off that pitch, so no M4 track ran through them. The global route stage
now lays the M4 tracks again, with the offset taken from an SRAM pin, before it routes.

The next detailed route closed with four markers, one in each column, where the upper SRAM sits on the
lower one::

    violation type: Metal Spacing
        srcs: net:_017391_ inst:u_linebuf.u_bank0.u_ram
        bbox = (35.3860, 86.1600) - (35.4100, 86.2080) on Layer M4

The lowest pin of the upper SRAM is 48 nm from the lower SRAM's M4 obstruction, which is wide metal and
needs 72 nm. A gap of one M4 pitch (48 nm) between the macros moved the markers to the two obstructions
themselves (``inst:u_linebuf.u_bank0.u_ram inst:u_linebuf.u_bank1.u_ram``). The upper SRAMs now stand two
pitches (96 nm) higher (``sram_stack_gap``), which keeps their pins on the tracks, and the route closed
with no marker. The floorplan check was updated to expect the new positions.

======================= ==================== =============
Floorplan               Detailed route       Markers
======================= ==================== =============
abutted, stock tracks   stopped (DRT-0073)   not routed
abutted, SRAM tracks    6 rounds, 37 s       4 (pin to obstruction)
48 nm gap               4 rounds             4 (obstruction to obstruction)
96 nm gap               18 s                 0
======================= ==================== =============

In the 48 nm run the routed hold at FF came out at -3.1 ps, and the ECO stage added 2,536 hold buffers,
routed 6,548 nets again and ended with no new marker (setup +23.5 ps, hold +11.3 ps). In the 96 nm run the
route met hold (+1.3 ps), so the ECO stage had nothing to do.
