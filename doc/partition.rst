Partition interface
===================

``txe_port`` is the hardened port partition. The top places it four times (``u_port0`` to ``u_port3``) with no parameter override, so a partition does not know which port it serves. The top adds the port number wherever one is needed.

Every partition port other than the clocks, the resets and the south-edge buses is registered inside the partition, both inputs and outputs, so that every path between a partition and the top runs flop to flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``port_clk``
     - in
     - 1
     -
     - the port's link-layer clock
   * - ``port_rst_n``
     - in
     - 1
     - async
     - port reset, synchronized inside
   * - ``p_disp_valid``, ``p_disp_ready``, ``p_disp_data``
     - in, out, in
     - 1, 1, 128
     - ``port_clk``
     - dispatch flits from the link layer
   * - ``p_ret_valid``, ``p_ret_ready``, ``p_ret_data``
     - in, out, in
     - 1, 1, 128
     - ``port_clk``
     - return flits from the link layer
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, already synchronized and registered by the top
   * - ``x_disp_valid``, ``x_disp_ready``, ``x_disp_data``, ``x_disp_done``
     - out, in, out, in
     - 1, 1, 128, 1
     - ``core_clk``
     - dispatch flits to the crossbar and their completions
   * - ``x_ret_valid``, ``x_ret_ready``, ``x_ret_data``
     - out, in, out
     - 1, 1, 128
     - ``core_clk``
     - combined output to the crossbar
   * - ``slot_req_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle request pulse, one per header
   * - ``slot_req_key``
     - out
     - 7
     - ``core_clk``
     - {expert, rank} of the request (header bits 10:4)
   * - ``slot_gnt_valid``
     - in
     - 1
     - ``core_clk``
     - one-cycle grant pulse; grants come in request order
   * - ``slot_gnt_index``
     - in
     - 12
     - ``core_clk``
     - slot index
   * - ``slot_gnt_seq``
     - in
     - 32
     - ``core_clk``
     - sequence number
   * - ``slot_gnt_tag``
     - in
     - 6
     - ``core_clk``
     - order tag
   * - ``flag_done_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse: the tag may be released
   * - ``flag_done_tag``
     - out
     - 6
     - ``core_clk``
     - tag reported
   * - ``flag_done_error``
     - out
     - 1
     - ``core_clk``
     - the message was cut or dropped by a port reset
   * - ``acc_ce``
     - out
     - 4
     - ``core_clk``
     - bank *k* access enable in bit *k*
   * - ``acc_we``
     - out
     - 4
     - ``core_clk``
     - bank *k* write enable in bit *k*
   * - ``acc_addr``
     - out
     - 32
     - ``core_clk``
     - bank *k* row in bits 8 *k* + 7 to 8 *k*
   * - ``acc_wdata``
     - out
     - 256
     - ``core_clk``
     - bank *k* write word in bits 64 *k* + 63 to 64 *k*
   * - ``acc_rdata``
     - in
     - 256
     - ``core_clk``
     - bank *k* read word, four cycles after the access leaves the partition
   * - ``ctl_disp_enable``
     - in
     - 1
     - ``core_clk``
     - CTRL[0]
   * - ``ctl_comb_enable``
     - in
     - 1
     - ``core_clk``
     - CTRL[1]
   * - ``ctl_run``
     - in
     - 1
     - ``core_clk``
     - 1 once the top has finished table initialization; 0 during core reset and initialization
   * - ``evt_msg``
     - out
     - 1
     - ``core_clk``
     - a header was sent on ``x_disp``
   * - ``evt_flit``
     - out
     - 1
     - ``core_clk``
     - a data flit was sent on ``x_disp``
   * - ``evt_elem``
     - out
     - 2
     - ``core_clk``
     - elements combined this cycle, 0 to LANES
   * - ``evt_stall``
     - out
     - 1
     - ``core_clk``
     - ``x_disp_valid`` high and ``x_disp_ready`` low
   * - ``evt_range``
     - out
     - 1
     - ``core_clk``
     - a return header was dropped for range
   * - ``evt_flush``
     - out
     - 1
     - ``core_clk``
     - a port-reset flush started
   * - ``evt_abort``
     - out
     - 1
     - ``core_clk``
     - a combined output was cut by a port reset
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test clock
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - test clock
     - chain 0 and 1 on ``core_clk``, chain 2 on the port-side tree, which runs from ``core_clk`` while ``scan_mode`` is high; outputs tied low until the chains are stitched

Accumulator timing
------------------

The accumulator banks and their register stages are in the top (``u_acc0`` to ``u_acc3``). An access leaves the partition's output register in cycle *t*, passes the top's input register in cycle *t* + 1 and reaches the bank's pins, and the bank captures it at the edge that ends cycle *t* + 1. Read data leaves the bank in cycle *t* + 2, is captured by the top's output register at the end of that cycle, and arrives at the partition's input register at the end of cycle *t* + 3. The combine unit therefore sees read data in cycle *t* + 4. A bank holds one access per cycle, a read or a write, never both.

Slot timing
-----------

A request leaves the partition's output register as a one-cycle pulse. The partition holds four request credits and makes a request only with a credit in hand. A credit returns with each grant. The top keeps a four-entry queue per port, so a request is never refused. Grants come back in request order as one-cycle pulses at the partition's input register.
