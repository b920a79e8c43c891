Stage keys and CI's cores
=========================

``make handoff`` on the release build of 1.3 (commit a7adf64) wrote all nine hand-off
sets in 21.5 minutes, but laid A0's top out again and ran the ECO stages of B0, HS, C0
and C1 again (``runs/c1.rst``). A0's partition views were written by a rule that always
ran, so the top's flow found newer views and started again from its first stage. The
flow's ``finish`` target merges the GDS on every call, because its merge depends on a
phony check, so every GDS got a new date. The ECO stages followed the dates of the final
files, and the restart stamps of the flow's stages followed the dates of the hook
scripts, so that a fresh checkout over a finished build removed stage databases.

Every stage now has a key file beside its output, with the sha256 of the files that it
reads and the settings that count for it (``flow/keys.mk``, ``flow/scripts/stage_key.tcl``),
and runs again only when its key changes. The flow's own make reruns one of its stages
when that stage's key is newer than its database (``flow/flow_keys.mk``) and takes every
keyed file as old. The GDS is merged by the flow's ``do-gds`` step only when the DEF
changed, and the views, ECOs and hand-off sets follow content.

The release build was linked as ``build`` of a worktree of this branch and taken over
with ``make stage-keys-adopt``, which wrote 87 keys of existing outputs in 18 s. The nine
hand-off sets had no checksum list yet and got no key, so the next ``make handoff``
wrote them again. Every run was pinned to cores 8 to 14 with the flow at 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - on the release build
     - before
     - after
   * - ``make handoff``
     - 21.5 minutes
     - 7.3 minutes (nine sets written)
   * - stages run again by ``make handoff``
     - A0's top, from its first stage; the ECOs of B0 (both levels), HS, C0 and C1 and
       C0's clock ECO; every GDS merge; A0's partition views
     - none
   * - second ``make handoff``
     - not run
     - 46 s, nothing written
   * - ``make handoff`` after every source was touched (new dates, same content)
     - not run; the restart stamps followed the hooks' dates and removed stage databases
     - 37 s, nothing written

Lines of the run after adoption, for each of the six levels laid out by the flow::

    make[1]: Nothing to be done for 'place'.
    make[1]: Nothing to be done for 'cts'.
    make[1]: Nothing to be done for 'grt'.
    make[1]: Nothing to be done for 'route'.
    make[1]: '.../lfe_stage/pnr/logs/asap7/lfe_stage/base/6_report.log' is up to date.
    stage key build/handoff/lfe_top_b0.sha256: runs again (no key yet)

Outside ``build/handoff``, the key files and the links under the sign-off names (now
relative), no file of the build changed in size or date, and the 20,506 files of its
sign-off folder have the same sha256 before and after. The first attempt of the run
stopped on a fault of the new hand-off rule (the constraints' path with a leading
space), after it had removed the old set of ``lfe_stage_a0`` and before it had written
any view; the rule was mended and the second attempt wrote all nine sets.

A changed input was tried with ``make -n`` only, and each time the input was put back:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - what ``make -n`` lists
   * - a line added to ``flow/scripts/cts_finish_c0.tcl``
     - ``stage key .../lfe_stage_c0/base/4_1_cts.odb: would run again (changed
       flow/scripts/cts_finish_c0.tcl)``, then the flow's steps from ``do-4_1_cts`` to
       ``do-6_report`` for C0's partition; nothing for the other levels
   * - a line added to ``flow/scripts/tapcell.tcl``, a hook that the flow tracks itself
     - ``lfe_stage``'s steps from ``do-2_3_floorplan_tapcell`` to ``do-3_place``
   * - ``lfe_stage_cts_args`` set to other tree options
     - ``changed value lfe_stage_cts_args``, then ``do-4_1_cts`` and ``do-4_cts``
   * - a line added to ``flow/eco/b0.tcl``
     - the ECOs of B0's two levels and of the HS and C0 tops, which read it

A dry run cannot know a database that it does not build, so it lists the first stage of
a change and the flow's stages after it, but not the later levels and ECOs, whose keys
hash that database.

CI
--

CI used to start its five benches with coverage and mutants side by side without a core
count, beside the layout and proof targets, and reached a load of 32 on 15 cores. It now
reads the cores that it may use from its affinity and shares them out: a fifth (at least
two) to the layout and proof targets, which run one after another with every tool's
threads capped to that share, and the rest to the benches, in six slots with
``signoff run -j``, one slot free for a further revision's bench.

A clean clone of this work, with the benches still in equal slots and based on commit
38312b0, ran ``.ci/run`` with an empty HOME and nothing else in its environment, pinned
to cores 8 to 14 because cores 0 to 7 carried other work, and passed (exit 0) in 50.7
minutes. It found 7 cores, gave cores 8 and 9 to the layout and proof
targets and one core to each of the five benches. Sampled every 10 s, its own runnable
threads were 7 or fewer in 291 of 304 samples (mean 4.4; 8 to 11 in the other 13, while
processes started), each on cores 8 to 14. The machine's 1-minute load, with the other
work, peaked at 28.7. A first clean clone failed the lock check, because C2's limits
were not yet in the branch, and was stopped after 7 minutes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - finished after (minutes)
   * - early sign-off of the partition and the top
     - 7.3 and 9.7
   * - HS configurations and the HS partition's bench
     - 11.3 and 14.4
   * - layout and proof targets, C1's difference last
     - 21.3
   * - benches with coverage and mutants of ``lfe_stage`` and ``lfe_stage_c0``
     - 21.9 and 22.4
   * - benches of ``lfe_top``, ``lfe_top_c0`` and ``lfe_top_c1``
     - 48.1, 48.2 and 50.7

By these one-core times, six equal slots of two cores on 15 would hold the tops' benches
near 25 minutes while the partitions' slots stood idle. The benches were therefore given
a queue, longest first, in slots of about three cores, four of three on 15, which by the
same times ends near 17 minutes with the layout and proof targets on three cores. That
was checked with ``make -n`` only. CI was not run again and never on 15 cores.

Not run: ``make signoff``, a real run of a changed hook or script, and any C2 target.

Clean build with the keys
-------------------------

A clean clone of commit 5624c05 with an empty build folder built every layout with the
keys, ``make synth lfe_stage-views lfe_top-final lfe_stage-b0 lfe_top-b0
lfe_stage_hs-views lfe_top_hs-final lfe_top_hs-eco c0-build c1-build c2-build``, in 27
minutes of wall time, beside other work on the machine. A dry run of the same goals on an
empty build had first stopped at the GDS merge of each ECO, whose key reads the ECO's DEF
before anything had asked for the ECO's database; the DEF, netlist and SPEF of each ECO
are now named as by-products of its database (``stage_key_byproducts``, commit df2b418).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step on the clean build
     - result
   * - every layout from the sources
     - exit 0, 27 minutes; the final DEFs of A0, B0, HS, C0 and C1 at both levels equal
       those of the release build of 1.3 byte for byte, and C2's those of C2's closing
       run
   * - the same goals again
     - 37 s, no stage run again
   * - ``make handoff``
     - 10.9 minutes, the eleven hand-off sets written, no layout, ECO, GDS merge or views
       step run
   * - ``make handoff`` again
     - 35 s, nothing written
