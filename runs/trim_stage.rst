Trim stage
==========

The whole sign-off run on closure-7b left three misses, all at ss and all on two nets: the SRAM address
input SYM0 addr0[3] at 0.150037 ns against 0.15, the same net over the antenna rule on met4 (side-area
ratio 5,221 against 4,373), and the o21ai_4 ``_39270_`` driving 137.66 fF against 137.34. The trim stage
(flow/trim.tcl, between the closure stage and fill) mends such misses cell by cell on the closure
stage's extraction and routes only the nets that change.

Causes
------

Read on closure-7b with sign-off's ss parasitics:

- ``net2069`` runs from a buf_16 at (3994, 197) to the pin at (3966, 374) on the west edge of SYM0,
  195 um of it on met4 up the channel (45.3 fF of wire), with two diodes beside the buffer. The pin is on
  met3, so the whole met4 run joins the gate at met4 together with the buffer's diffusion (3.56 um2) and
  the diodes' (0.87 um2). Without the diodes the rule allows a ratio of 4,025.
- The buf_16 is fed by an sdfxtp_1 (``u_sym_buf.g_bank[0].port0_addr[3]_reg``) with a 0.454 ns edge.
  With the timer on the same parasitics: an sdfxtp_4 there gives 0.1459 ns at the pin, the diodes
  removed 0.1453 ns, both 0.1411 ns.
- ``_07097_`` runs 514 um straight from the o21ai_4, the largest of its kind, to a buf_12; 128 fF of it
  is wire.
- The timer in the flow's sessions lists ``_39270_/Y`` as violated in ``report_check_types
  -max_capacitance``, but neither its ``-violators`` list nor ``sta::max_capacitance_violation_count``
  has it, which is why the closure stage's repair never saw the pin.

Fix
---

- An SRAM input over 0.145 ns or over the antenna rule loses its diodes, the stage ahead of its buf_16
  is sized up (sdfxtp_1 or _2 to sdfxtp_4, a small buffer to buf_8), and the net is routed again on
  straight guides whose half nearest the pin allows met2 only and whose other half met4 only. The met2
  stretch joins the gate at met3 with no side area of its own there, and the met4 run joins it together
  with the driver's diffusion, so the met4 ratio stays under the rule without diodes.
- The worst pin of the load report, while it is violated, gets a buf_8 on the net's old wire at the
  point nearest halfway to its loads, and the report is read again. Each half of the split net is
  guided along the stretch of the old wire between its pins. ``_39270_`` hid a second pin from
  the list: sign-off's run on trim-c showed ``_31254_/Y`` (nor2b_4, ``in_word[21]``) at 155.00 fF
  against 154.73 once ``_39270_`` was mended. That net runs 527 um on met3 along y = 173 um in the south
  band.

Runs
----

All on closure-7b (build/closure), 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - change
     - result
   * - trim-a
     - ``net2069`` only; the worst load pin taken again after each buffer
     - 21 min, router 34 to 0 markers; ``net2069`` 0.1226 ns (33.4 fF of wire: 68 um met4, 105 um met2),
       no antenna net. But the loop also split ``in_word[21]`` (``_31254_/Y``, nor2b_4, 0.15500 pF
       against 0.15473 in the flow's timer, which sign-off does not list), whose first half came out
       666 um long for 268 um between its pins (152 fF), and SYM1 addr0[6] went from 0.1492 to the limit
   * - trim-b
     - every SRAM input over 0.145 ns (5 nets), both load pins, straight guides for the split nets
     - router 576, 338, 174, 87 markers, then 79 after a 30-minute one-worker pass: stopped
   * - trim-c
     - the 5 SRAM inputs, the first load pin only, its halves on the global router's guides
     - 17 min, router 236, 93, 37, 0 markers in four passes; no antenna net; no slew or load pin over
       in the flow's timer; setup +0.066 ns at ss, hold +0.080 ns at ff
   * - trim-d
     - ``net2069`` only, the first load pin only
     - stopped once trim-c had converged
   * - trim-e
     - as trim-c, but a single buffer load moves towards its driver by the wire that carries the excess
       and 2% of the limit, on both load pins
     - 16 min, router to 0; the moved buffers' onward nets came out over the antenna rule (3 nets), and
       ``_39270_/Y`` read 0.16 pF after its reroute: not used
   * - trim-f
     - as trim-c, with the worst load pin read again after each buffer and each buffer on the net's old
       wire (``_07097_`` at (3660.9, 81.3), ``in_word[21]`` at (1614.1, 173.1))
     - 18 min, router to 0; no antenna net. The buffer and the net of the second split took the same
       name, ``trim_split5175``, from insert_buffer's one counter, so the net's parasitics were not
       read back, neither in the flow nor by sign-off (parasitics, power, IR, structure and gate-level
       checks stopped on it; build/signoff/full14, stopped): not used
   * - trim-g
     - trim-f with the names apart (``trim_buffer``, ``trim_net``)
     - 17 min, the router's passes as in trim-f; ``in_word[21]``'s first half came out 655 um long for
       288 um between its pins, 341 um of it on met4, and ``_31254_/Y`` read over its limit again: not
       used
   * - trim-h
     - trim-g with each half of a split net guided along its old wire
     - 12 min, router 269, 126, 38, 0 markers in four passes; no antenna net; the halves of
       ``in_word[21]`` carry 77 and 65 fF and those of ``_07097_`` 71 and 63 fF (slow extraction); setup
       +0.066 ns at ss, hold +0.080 ns at ff in the flow; the final design

The five SRAM inputs of trim-h (and of trim-c, to the same figures), on the stage's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin
     - closure-7b
     - trim-h
     - sized
   * - SYM0 addr0[3]
     - 0.1500
     - 0.1346
     - sdfxtp_4
   * - SYM0 addr0[4]
     - over 0.145
     - 0.1253
     - no
   * - SYM1 addr0[6]
     - over 0.145
     - 0.1344
     - no
   * - RES0 addr0[5]
     - over 0.145
     - 0.1410
     - no
   * - RES0 addr0[6]
     - over 0.145
     - 0.1383
     - sdfxtp_4

The stage logs the slew of each treated pin after its edits, not before, so closure-7b's own figures
for the four pins under the limit were not written down. The met2 stretch gave more than the estimate
on ``net2069`` (0.1411 ns expected with the old wire), since its 105 um beside the macro edge carry
less coupling than the met4 run that they replace (trim-a: 33.4 fF of wire against 45.3).

Whole sign-off runs: on trim-c (build/signoff/full13, 3,619 s) SIGNOFF FAIL only on the stale antenna
pending row, with no antenna net, and electrical open on ``_31254_/Y`` alone. On trim-h (build/signoff/full15, 2,423 s) SIGNOFF FAIL
only on the electrical pending row, under which no miss was left: 27 checks pass, among them slack,
antenna, DRC, LVS and routing, and rtl stays open. With the electrical and antenna rows removed,
``signoff run --only parasitics,electrical,antenna`` passes all three (build/signoff/e15, 1,040 s).

.. list-table:: Sign-off's misses at ss
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - closure-7b
     - trim-c
     - trim-h
   * - slew pins
     - 1 (0.150037 ns)
     - 0
     - 0
   * - capacitance pins
     - 1 (137.66 fF)
     - 1 (155.00 fF)
     - 0
   * - antenna nets
     - 1
     - 0
     - 0
   * - setup, hold
     - +0.066, +0.079 ns
     - +0.066, +0.079 ns
     - +0.066, +0.080 ns

trim-c ran by hand with the near-limit threshold read from the environment (0.145 ns), which the
committed script holds as a constant; trim-h ran the committed script by hand
(``openroad flow/trim.tcl``).

Route in a session of its own
-----------------------------

The trim stage now writes ``build/trim/guided.odb`` and routes it in sessions of their own
(flow/route_session.tcl), and a last session saves, extracts and reports the routed database. Run
whole in the flow (run trim-i, ``openroad flow/trim.tcl`` of commit 9d23434 on closure-7b's database,
8 threads, about 36 minutes), the first route session routed with no stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 269.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   trim: routed in session 1, log build/trim/guided_route1.log

The stage's database ``build/trim/dwina_mud.odb`` has the same MD5 sum as trim-h's, and the session
after the route reports trim-h's figures (setup +0.066 ns, hold +0.080 ns, no slew or load pin, the five
SRAM address inputs at 0.1253 to 0.1410 ns). No sign-off run was made on it, since it is trim-h's
database.
