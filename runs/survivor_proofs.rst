Mutant survivors at the top
===========================

The mutant check of ``trk_top`` catches 25 of 30 mutants (bar 26) and 20 of 20 in control logic. The clean-checkout run (``make_signoff.rst``) and ``signoff run signoff/trk_top.toml --only mutants -j 7`` under signoff 1.6d on commit 11ffdb2 (570 s) drew the same mutants and left the same five survivors::

    survivor 1 (all): rtl/corr_sample_feed.sv:35: bit 6 of a constant inverted in 'cycle != 8'(CYCLES - 1)', in the logic of u_part1.u_correlator.u_feed.active
    survivor 9 (all): rtl/corr_accum.sv:127: u_part3.u_correlator.u_accum.close_wiped is never reset
    survivor 12 (all): rtl/column_stage.sv:155: '!record_end' stuck at 1, in the logic of u_column3.own_record_next
    survivor 14 (all): rtl/corr_nco.sv:123: u_part2.u_correlator.u_nco.code_advance[3] inverted in 'if (step) begin'
    survivor 20 (all): rtl/lane_capture.sv:167: u_part3.u_lane_capture.dsk_load stuck at 0 as the condition of 'if (dsk_load) begin', in the logic of u_part3.u_lane_capture.slot

The check replaces a mutant that its proof shows to change no output. Its logs give that proof as ``prlimit --cpu=20 ... dprove`` for every mutant (56 proof commands in the 1.6d run, and 17 spread analyses at ``--cpu=48``); none of the five survivors' proof logs has any output, so each ended at the 20 s limit. The mutant run of ``make ci`` in a fresh clone of commit 765b8e3 (signoff 1.6d, 610 s) drew the same mutants, again wrote 56 proofs at ``--cpu=20`` and 17 at ``--cpu=48``, and left the same five survivors. The configuration sets ``patience = 3``. A copy of the configuration with ``patience = 10`` wrote the same limits, although the sign-off help says that patience multiplies every tool's time-out. The check therefore cannot decide an equivalent mutant on a top of 125,803 cells, and ``signoff/pending`` marks the item as ``tool:``.

Survivor 12 is no equivalent mutant. It leaves the southernmost column stage holding its own record after the record ends, so the partition's next record is taken a cycle earlier. The interface leaves the timing of records free, and the mutant check reads the design flattened and without internal names, so a bench can only see this as record timing at the east port, which no requirement fixes. A bench monitor of the partitions' ``meas_ready`` (raised only for a presented record) was written and passed every bench run on the unchanged design, but the mutant check could not build it, since the partition instances do not exist in its flattened netlist; it was taken out again.

Own proofs
----------

``make survivors`` (``tests/survivors/cases.toml``, described in the test plan, section Survivor proofs) proves survivors 1, 9, 14 and 20 with the equivalence checker on the smallest unit that holds every signal each change reaches, with a mutant that does change each unit as its failing case. Run in a fresh clone of commit 7343bb3, two cases side by side on four threads each, 2,400 s for each proof:

.. code-block:: text

   PASS  close_wiped_reset            equivalent, expected equivalent, 14 s; 9: rtl/corr_accum.sv:127, u_part3.u_correlator.u_accum.close_wiped is never reset
   PASS  code_advance_hold            equivalent, expected equivalent, 191 s; 14: rtl/corr_nco.sv:123, u_part2.u_correlator.u_nco.code_advance[3] inverted where no step loads it
   FAIL  feed_last_cycle              error: the check ended with exit 2; see build/survivors/feed_last_cycle/run.log, 2146 s; 1: rtl/corr_sample_feed.sv:35, bit 6 of the constant in 'cycle != 8'(CYCLES - 1)' inverted in u_part1.u_correlator.u_feed
   FAIL  deskew_load_slot             error: the check ended with exit 2; see build/survivors/deskew_load_slot/run.log, 1662 s; 20: rtl/lane_capture.sv:167, u_part3.u_lane_capture.dsk_load stuck at 0 as the condition that clears the word slot
   PASS  close_wiped_without_close    different, expected different, 1 s; not a survivor (the unit's own failing case)
   PASS  code_advance_step            different, expected different, 10 s; not a survivor (the unit's own failing case)
   PASS  feed_first_cycle             different, expected different, 28 s; not a survivor (the unit's own failing case)
   PASS  lane_lost_without_up         different, expected different, 509 s; not a survivor (the unit's own failing case)
   6 of 8 cases as expected

How the proofs got there:

- The first proofs ran on miters of the RTL (the unchanged design beside a mutant copy, outputs asserted equal) with a property-directed prover. Copies of the correlator with the mutant inserted ran over 90 minutes without an answer, and k-induction failed on the design's own assertions, which constrain the correlator's neighbours and do not hold for free inputs. Miters that reach into the unchanged RTL by hierarchical names then proved survivor 14 in 231 s and survivor 9 in 1,824 s (after a first model with synchronous resets, which the circuit does not have, proved it in 160 s).
- Survivor 20 needs the deskew control, the column stages and the reset paths at the top. On the top, with the modules that the deskew loads do not pass through cut to their ports, the prover had no answer after 49 minutes (frame 37) and then after an hour. Survivor 1 had no answer in an hour, and a second attempt of 8,400 s was stopped.
- In the clean-checkout run of ``make_signoff.rst`` the proof of survivor 14, which earlier runs had ended in 40 s and 231 s, had no answer in an hour on the same model. The prover's anytime schedule gives each property a time limit per pass, so its path depended on the machine's load. Without that schedule two runs side by side took the same path and proved survivor 14 in 42 s.
- The equivalence checker, sequential from a common reset and with free register matching, proved survivor 9 in 9 s and 14 in about six minutes on first try, and found both units' failing cases different within a minute. Its first attempt at survivor 1 ended without an answer at a budget of 1,200 s ("no relation between the registers was found"). ``make survivors`` now runs these cases. 40 minutes in all.

Open
----

- Survivors 1 and 20 are not proved: the checker found no relation between the registers within 2,400 s (it stopped at 2,146 s and 1,662 s of its budget). With the prover's hour each and the earlier 8,400 s attempt at survivor 1, these are three different attempts that missed. Their cases fail in ``make survivors`` as listed misses, and the test plan (Out of the runs' reach) gives the reasoning that they change no output.
- The sign-off item ``trk_top:mutants`` stays open.

Closing run
-----------

In ``make signoff`` on a clean checkout of commit feff563 (release 1.0) the same eight cases gave the same outcome, 6 of 8 as expected, in 46 minutes: survivors 9 and 14 equivalent (15 s and 242 s), the four failing cases different (1 to 660 s), survivors 1 and 20 without an answer (exit 2 at 2,243 s and 1,777 s). The sign-off run of the top in the same checkout drew the same five survivors with its 20 s proof limit.
