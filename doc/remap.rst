Memory and clock-cell remap
===========================

The block ships from a sky130 line and is ported to IHP SG13G2. The RTL is the same on both kits, and only two wrapper sets differ: ``rtl/ihp`` and ``rtl/sky130``. No kit cell appears anywhere else, and a script in CI (``tests/check_kit_cells.sh``) fails on any kit cell name outside those two folders.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - IHP SG13G2
     - sky130 reference
   * - ``sram_512x64``
     - six error lines, three coverage stores
     - one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8``, one for each 32-bit half, on their read-write port
   * - ``sram_256x64``
     - mask tile
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um)
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, one for each 32-bit half, on their read-write port

Both wrappers take one access per cycle with a byte write mask. The IHP macro's bit mask is driven from the byte mask, ``A_DLY`` is tied high and the BIST port is tied off. The sky130 macros' read-only second port is held deselected. The sky130 model drives its output unknown after every clock edge and gives read data after the falling edge, so every caller loads the read data into a register only in the cycle after the read, on the ungated clock. The IHP macro holds its output, which would hide a late load. With this rule the two netlists give the same output streams.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - IHP SG13G2
     - sky130 reference
   * - ``clock_gate``
     - one per lane, the unpacker and the packer
     - ``sg13g2_slgcp_1`` (latch gate with scan enable ``SCE``)
     - ``sky130_fd_sc_hd__sdlclkp_1`` (latch gate with scan enable ``SCE``)

``test_mode`` drives the scan enable pin of every gate, so the gates are open during scan. Reset synchronizers are plain RTL on both kits.

Timing differences
------------------

The IHP 512x64 macro's clock-to-output reaches 6.6 ns at the slow corner, and the 256x64 macro's 5.3 ns, so nothing but the capture register follows a macro output on either kit. The IHP macros need up to 1 ns of input hold at the slow corner, which the clock tree meets by reaching each macro's clock pin ahead of the registers around it. The sky130 macros have typical-corner Liberty only, so the reference netlist's timing at 85 MHz rests on typical macro views with a 10% derate and is an estimate.
