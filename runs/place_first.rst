First placed timing
===================

The placement stage ran on the full design with five lanes: wirelength-driven global placement at a
target density of 0.5, tie cells split, buffer trees on wide nets, ``repair_design`` with 10% slew and
capacitance margins, and detailed placement. Timing is at ss with the scan flops, clock gates, OCV
derates and uncertainty of ``flow/sdc/func.sdc``, ideal clocks and placement parasitics.

The first complete run missed by 5.2 ns. Its worst path started at ``u_despread.collect_full``, which
selects the input of the transform on about 770 pins. ``repair_design`` had repaired that net for slew
as a daisy chain of 24 buffers, 7.7 ns long, before the first gate of the sum:

.. code-block:: text

     7    0.067    0.642    1.190    1.190 ^ _68282_/Q (sky130_fd_sc_hd__sdfrbp_2)
     9    0.059    0.200    0.515    1.705 ^ load_slew3878/X (sky130_fd_sc_hd__buf_6)
   ...
    11    0.087    0.169    0.327    8.905 ^ load_slew3821/X (sky130_fd_sc_hd__buf_12)
     3    0.064    0.600    1.290   10.195 v _48252_/X (sky130_fd_sc_hd__mux2_1)

The stage now builds a balanced tree of ``buf_8`` cells on every signal net of more than 64 loads
before ``repair_design``, as it already did for scan enable. By the next run the RTL had registered the
select closer to the transform, so the two changes came together. To separate them, the same netlist
was placed again with a tree on scan enable alone:

.. table::

   ============================================  ==========  =========  ===========  ==========
   Run                                           WNS (ns)    TNS (ns)   Failing      Violators
   ============================================  ==========  =========  ===========  ==========
   earlier RTL, tree on scan enable only         -5.218      -1157.7    763          102
   current RTL, tree on scan enable only         -2.287      -35.0      41           105
   current RTL, trees on every net above 64      -2.285      -34.7      42           105
   ============================================  ==========  =========  ===========  ==========

The gain came from the RTL, and the trees changed nothing measurable on the current netlist; they stay
because the resizer would chain any wide select again. The worst paths left, by register:

.. code-block:: text

   -2.285  u_regen.code_delay[0][8]  ->  u_regen.early_spacing[1]
   -1.625  code_i  ->  u_despread.collect_i[1][141]
   -0.810  code_i  ->  u_despread.collect_q[1][136]
   -0.738  u_despread.transform_load[3]  ->  u_despread.u_fht.work[0][197]
   -0.683  u_tap_buf.g_bank[0].u_bank.u_macro/dout1[24]  ->  u_tap_buf.near_data[24]
   -0.016  u_sequencer.head_half  ->  in_wr_data[27]

The bar for this stage is a WNS of -0.65 ns, which is not met. The first four lines are RTL paths, and
the TAP read path rests on the SRAM's typical-only model with a 10% derate, so it is an estimate.

Utilization was 46.4% on the floorplan with scan flops and taps, and every region stayed between 44%
and 50% after global placement, under the 55% rule. Repair and the trees then brought the core to 54.3%
and the south band to between 48% and 64% in its stretches, which global routing must show to be
routable. ``make check`` and ``signoff run --early`` pass on the placed database (lock, exceptions,
constrained, sdc and placement). Not run: shift-mode timing of the placed design, hold, and any step
after placement.

Every slew and capacitance violation left after repair is an SRAM input held to 0.15 ns: 105 pins, up
to 0.77 ns (``u_in_buf.g_bank[1].u_bank.u_macro/addr0[6]``). Port 0's address pins stand on the macro's
west side, in the channel, which is blocked for cells, so the resizer can put no buffer near them. Soft
blockages in the channels, as the kit's notes advise, would let it; that is open and should be judged
together with global routing of the channels.
