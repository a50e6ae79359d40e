Hurley-SOVA interface
=====================

This is what is seen at the ports and registers of ``hurley_sova``. The detection itself, the
verdict format and the reference pairing rules are in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.8928 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, phase-aligned divide by two of ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample beat handshake
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - eight 8-bit samples, sample 0 in bits 7:0
   * - ``smp_track``, ``smp_seq``, ``smp_first``
     - in
     - 5, 2, 1
     - ``clk``
     - sample tag
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``clk``
     - reference beat handshake
   * - ``ref_data``
     - in
     - 64
     - ``clk``
     - written bits, bit i of beat w is position 64 w + i
   * - ``ref_track``, ``ref_seq``, ``ref_first``
     - in
     - 5, 2, 1
     - ``clk``
     - reference tag
   * - ``vrd_valid``, ``vrd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - verdict handshake
   * - ``vrd_data``
     - out
     - 64
     - ``clk``
     - verdict
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64, 64
     - ``clk`` or ``aclk``
     - scan chains

Every valid and ready output comes from a flip-flop, and no path runs from an input port to an
output port without a flip-flop. A transfer happens in a cycle in which valid and ready are both
high. The AXI ports carry 106 pins.

Registers
---------

Addresses are byte addresses of 32-bit registers. Writes honour ``s_axi_wstrb``. An address that
is not listed, and a write to a read-only register, is answered with SLVERR (2'b10) and changes
nothing; a read of such an address returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - INFO
     - RO
     - lanes (3:0) = ``LANES``, version (15:8) = 1
   * - 0x004
     - CTRL
     - RW
     - enable (0): segments may open
   * - 0x008
     - STATUS
     - RO
     - core_reset (0), commit_busy (1), lane_busy (11:8), one bit per lane
   * - 0x00C
     - TARGET
     - RW
     - g0 (7:0), g1 (15:8), signed
   * - 0x010
     - THRESHOLD
     - RW
     - threshold (6:0)
   * - 0x014
     - COMMIT
     - RW
     - track (4:0): a write with byte 0 enabled copies the staging buffer into the table for this
       track, and its write response is sent when the copy is done. A read gives the last
       committed track.
   * - 0x400 .. 0x43C
     - STAGING
     - RW
     - word w of the set, bits 32 h + 31 .. 32 h, at 0x400 + 8 w + 4 h. Not reset.
   * - 0x800 .. 0xFFC
     - TABLE
     - RO
     - table word 8 t + w of track t, half h, at 0x800 + 64 t + 8 w + 4 h. The read response
       waits for the core.

All registers but STAGING are reset by ``aresetn`` to zero. lane_busy is set while a lane has a
segment open, in detection or waiting for its verdict.
