Mutation survivors
==================

The mutants check of sign-off leaves three survivors on the current RTL (numbers of the mutants list of
the run below): 99 removes the reset of ``u_despread.u_fht.out_valid``, 93 sticks ``~word_mark`` at 1 in
``u_tap_in.keep_set``, and 96 sticks ``event_chip[1] == 10'd0`` at 1 in ``u_sample_in.half_contiguous``.
The take-over and next-edge repairs (run record "Block rules at frame restarts", sections "Take-over by
the specification's rules" and "Next edge of a block cut after its chip 15") moved the numbering, so the
``keep_set`` mutant, 92 before them, is now 93, and the draw no longer holds the earlier survivor 111,
which sticks ``~head_mark`` at 0 in ``u_tap_in.drop_first``; tests/formal still proves it. Before the
block-rule repair of commit 3ce4671 the same mutations were numbered 98, 92, 95 and 111, and the draw also
held 30, which removes the reset of ``u_despread.select_valid``; tests/formal still compares
``select_valid`` without its reset with the original. Each survivor was read against the RTL and found
equivalent at the ports under the specification's assumptions (power-up reset, test_mode low in func,
the stream handshakes of the *Dwina-MUD interface* and the schedule of the *Dwina-MUD specification*,
sections Indices and pairing to Block edges), and tests/formal proves each one (`make formal`).

The next-edge repair first left a survivor in its own logic: 92 sticks ``write_word`` at 1 in
``u_sample_in.mark_voided``, so a mark in mid-block that cleared the count is never marked as voided
again once a chip was written, which the bench's cases at one chip every 20 cycles never meet. The case
edge_mark_late_set (run ``+test=edges``), a mark on chip 20 of the block after one that waits for its
late set, fails it with wrong words and chips refused for 547 cycles, and edge_cut_fast, edge_mark_chip16
and edge_mark_fast catch 101, which inverts ``void_now``. ``signoff run --only
design,bench,coverage,mutants -j 4`` on that tree: mutants 30 of 30 and 17 of 20 in control logic,
survivors 93, 96 and 99.

The repair first left two more survivors, in its own logic (run rules-b): 0 sticks ``edge_hold_next``
at 1 in ``u_sequencer.hold_head``, so the refusal after a next block discarded after a start outlasts
RG, and 6 inverts ``pop`` in ``u_sample_in.frame_counted``, so a frame-start chip that waits at the head
of the boundary register is counted again every cycle. The case edge_discarded (run ``+test=edges``) now
discards a next block in each input half and checks that each refusal ends at least 32 G cycles (P2)
before the last word of the block in progress, and its marked block 0 waits there past the 11,240-cycle
pairing window after the tap stream's mark. Mutant 0 fails it with ``line 1768 taken -1 cycles before the
last word of block 2, at least 3296 expected``, mutant 6 with 320 of 1,280 words wrong and
TAP_ERROR_COUNT 3 for 1. The correct design releases each refusal 3,363 cycles before that word, so the
check has 67 cycles of margin. ``signoff run --only design,bench,coverage,mutants -j 6`` on that tree:
bench 28.2 s, lines 99.69% and branches 99.61%, mutants 30 of 30 and 16 of 20 in control logic (bar 14),
survivors 92, 96, 99 and 111.

Reasons
-------

- 99 (and select_valid without its reset): every reader of the two flops is reset by the same core reset, and the reset
  synchronizer gives a clock edge inside every core reset, at which the flop without reset loads 0.
  Only a core reset shorter than a clock period in test mode shows the difference, and that is outside
  the specification.
- 93: the mutation matters only at the end of an unmarked set that was not dropped while
  ``search_now`` is set. A tap search starts only through the sequencer's unmarked-set rule, which
  needs both tap halves busy, so no kept set can be part-way through when it starts.
- 111 (no longer drawn): a search always runs with both tap halves free, so the mutant pops words as the original does
  and rejects the dropped set at its end. It writes up to 48 words of that set into a free half, but
  only before the first block since the last core reset, and every set that is later read is written
  whole after them.
- 96: every later chip of a block carries the flag of its chip 0, and the flag is cleared only by a
  discard or by the release of the half that a block reads, neither of which can happen while that
  half is written. Reloading the flag at every chip writes the value that it already holds.

Proofs
------

``despread_reset.sv`` compares copies of both flops without reset with the originals at every edge out
of reset (abc pdr). ``stream_inputs.sv`` joins the real sample input, tap input and sequencer as the top
level does, leaves the engine's replies to the sequencer free, and proves each mutated expression equal
to the original by k-induction (yices, depth 4) with invariants that are asserted, not assumed. The
only assumption is the power-up reset. An ``OPEN`` build replaces the sequencer's controls by free
inputs. Run by `make formal` at the commit that added this record (37 s in all):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15

   * - task
     - result
     - time
   * - despread_reset functional, edge
     - proved
     - 1 s, 1 s
   * - despread_reset cover, edge_cover
     - reached
     - 5 s, 4 s
   * - despread_reset test_mode_select_valid, test_mode_out_valid
     - fail, as expected
     - 1 s, 2 s
   * - stream_inputs keep_set, drop_first, contiguous
     - proved
     - 2 s each
   * - stream_inputs keep_set_cover, drop_first_cover, contiguous_cover
     - reached
     - 3 s, 3 s, 4 s
   * - stream_inputs keep_set_open
     - fail, as expected
     - 2 s

Each proof was seen to fail on a bad input. The two test-mode tasks and keep_set_open fail in every run.
The drop_first proof failed by hand with the controls free (abc bmc3, step 100, 3 min 58 s): two whole
sets fill both halves, a search starts, and on an unmarked first word the original drops it while the
mutant stalls, so ``s_axis_tap_tready`` differs. The contiguous proof failed by hand with the controls
free on a build-folder copy of the sample input whose blocks end at chip 7, since a trace at full
length needs over 512 chips (step 16, 11 s): a release in the middle of a block that follows on clears
the flag, and the mutant reloads it. These two failing runs are not part of `make formal`.

Open
----

- The proofs of 92, 96 and 111 stop at the sequencer. The engine's replies are free, which covers
  every timing of the engine, but the whole top level is not in the proof.
- Deeper covers with the real sequencer were reached by hand only (abc bmc3): the tap search started
  by the sequencer at step 102 (215 s), a tap read at step 559 (1,057 s), and a flag of 1 carried at
  a later chip at step 519 (441 s). They are too slow for CI.
