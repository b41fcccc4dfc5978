Releases
========

Release 1.2
-----------

Release 1.2 is commit ``dbe89f7``, the engineering change laid out as runs
slice-route-7 and engine-route-17. Its ``make signoff`` ran from a fresh
clone of that commit under the project's work area, so ``lock`` was
compared, with an empty build folder, from 14:08:02 to 15:32:40 UTC on
26 December 2026, 85 minutes (5,078 s), and ended with exit status 0. For
about eight minutes of its partition flow the machine also ran a CI run of a
later commit, which changed documents only.

Both ``signoff run`` verdicts are SIGNOFF PASS, with ``lock`` and
``record`` passed, and every own check passed: the rule reports of both
levels under the rule that allows no trunk wire below Metal4 beyond a via's
landing (0 of 188 and 0 of 543 trunk nets at fault), the outline and
abstract of both levels, the skew of both levels at every corner, flat skew
and insertion delay, flat timing at every corner and mode, the IR sum, the
scan shift through all twenty chains and the four-state reset simulation of
the RTL and the final netlists.

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  skew 0.274 ns, at most 0.350 ns
  PASS  insertion delay 4.540 ns, at most 5.100 ns
  PASS  skew 0.343 ns, at most 0.600 ns
  flat timing func slow: PASS, worst setup 0.088 ns, worst hold 0.228 ns
  flat timing func fast: PASS, worst setup 1.770 ns, worst hold 0.075 ns
  ir sum: PASS
  PASS 20 chains, 13605 flops, every pattern out unchanged

The partition's routed and final databases, final netlist, abstract and
slow timing view, and the top's placed, clock-tree, global-route, routed and
final databases, final netlist and slow timing view have the same digests as
those of slice-route-7 and engine-route-17 in the working build. The top's
synthesized netlist differs only in the checkout's path in its source
attributes.

.. list-table:: Stages of the release run
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Partition from synthesis to GDS, abstract and timing views
     - 14:32
     - done
   * - Top from synthesis to GDS, abstract and timing views
     - 14:53
     - done
   * - ``signoff run`` of ``bp_slice``
     - 15:06
     - SIGNOFF PASS, 30 checks
   * - ``signoff run`` of ``bp_engine``
     - 15:19
     - SIGNOFF PASS, 31 checks
   * - ``make views`` and own checks
     - 15:32
     - every own check passes

.. list-table:: Figures of release 1.2
   :header-rows: 1

   * - Figure
     - bp_slice
     - bp_engine
   * - Setup WNS, slow (ns)
     - +0.501
     - +0.195
   * - Hold WNS, fast (ns)
     - +0.082
     - +0.032
   * - Cell area (um2)
     - 405,286
     - 359,445
   * - Power, sustained workload (mW)
     - 27.0
     - 122.6
   * - Skew slow / typical / fast (ns)
     - 0.176 / 0.118 / 0.089
     - 0.274 / 0.199 / 0.162
   * - Flat skew and insertion delay, slow (ns)
     -
     - 0.343, 4.540
   * - Flat timing, worst setup and hold (ns)
     -
     - +0.088 slow, +0.075 fast
   * - IR drop VDD / VSS
     - 0.137% / 0.126%
     - 0.098% / 0.118%, flat 0.235% / 0.244%
   * - Trunk nets at fault in the rule report
     - 0 of 188
     - 0 of 543

``make release`` then ran on the same build folder, from the same clone,
from 15:33:32 to 15:39:40 UTC (368 s), and passed at both levels:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

In the release mode the top's ``drc`` did not run the kit's extra rule
decks, with the note "the kit's extra rules were not run: this is a release
of over 10,000 cells". The top's ordinary sign-off run of the same database,
above, ran them and passed.

The clone's own checks' verdict lines are in ``own_checks.txt`` and the
release bars' summaries in ``bp_slice.txt`` and ``bp_engine.txt`` beside
this file. The hand-off views are those that this run wrote to
``build/views/bp_engine`` and ``build/views/bp_slice``.

Release 1.1
-----------

Release 1.1 is commit ``60af13b``. Its ``make signoff`` ran from a fresh
clone of that commit under the project's work area, so ``lock`` was
compared, with an empty build folder, from 20:14:51 to 22:50:39 UTC on
25 December 2026, 156 minutes (9,348 s). For its first 40 minutes the
machine also ran the top's sign-off run of engine-route-15 and its own
checks, and a CI run of the same commit.

Both ``signoff run`` verdicts are SIGNOFF PASS, with ``lock`` and
``record`` passed:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` ended with exit status 2, because one own check fails: the
top's registers spread 0.408 ns at the slow corner against the top's
0.35 ns share of the specification. It stands in the pending list with its
figure and what was found of its cause. Every other own check passed: the
rule reports of both levels (0 of 188 and 0 of 495 trunk nets at fault),
the outline and abstract of both levels with no shape across either
outline, the partition's skew at every corner, the top's skew at the
typical and fast corners, flat skew and insertion delay, flat timing at
every corner and mode, the IR sum, the scan shift through all twenty
chains and the four-state reset simulation of the RTL and the final
netlists.

::

  FAIL  skew 0.408 ns, at most 0.350 ns
  flat timing func slow: PASS, worst setup 0.037 ns, worst hold 0.228 ns
  flat timing func fast: PASS, worst setup 1.647 ns, worst hold 0.052 ns
  ir sum: PASS
  PASS 20 chains, 13570 flops, every pattern out unchanged

Every stage database of both levels has the digest of slice-route-6's and
engine-route-15's, except the partition's global route database, which
differs in 233 bytes at the same size while every later database of the
partition is equal. The GDS files differ only in their records' dates.

.. list-table:: Stages of the release run
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Partition from synthesis to GDS, abstract and timing views
     - 21:05
     - done
   * - Top from synthesis to GDS, abstract and timing views
     - 21:42
     - done
   * - ``signoff run`` of ``bp_slice``
     - 22:05
     - SIGNOFF PASS, 30 checks
   * - ``signoff run`` of ``bp_engine``
     - 22:30
     - SIGNOFF PASS, 31 checks
   * - ``make views`` and own checks
     - 22:50
     - every own check passes but the top's skew at the slow corner

.. list-table:: Figures of release 1.1
   :header-rows: 1

   * - Figure
     - bp_slice
     - bp_engine
   * - Setup WNS, slow (ns)
     - +0.501
     - +0.143
   * - Hold WNS, fast (ns)
     - +0.082
     - +0.052
   * - Cell area (um2)
     - 405,286
     - 355,958
   * - Power, sustained workload (mW)
     - 27.0
     - 122.3
   * - Skew slow / typical / fast (ns)
     - 0.176 / 0.118 / 0.089
     - 0.408 / 0.284 / 0.220
   * - Flat skew and insertion delay, slow (ns)
     -
     - 0.408, 4.652
   * - Flat timing, worst setup and hold (ns)
     -
     - +0.037 slow, +0.052 fast
   * - IR drop VDD / VSS
     - 0.137% / 0.126%
     - 0.099% / 0.154%, flat 0.236% / 0.281%
   * - Trunk nets at fault in the rule report
     - 0 of 188
     - 0 of 495

``make release`` then ran on the same build folder, from the same clone,
once both sign-off runs had ended. It passed at both levels in 869 s:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

In the release mode the top's ``drc`` did not run the kit's extra rule
decks, with the note "the kit's extra rules were not run: this is a release
of over 10,000 cells". The top's ordinary sign-off run of the same database,
above, ran them and passed.

``make ci`` from a fresh clone of the same commit with an empty home
folder passed in 904 s, beside the partition's flow of this run.

The own checks' verdict lines are in ``own_checks.txt`` and the release
bars' summaries in ``bp_slice.txt`` and ``bp_engine.txt`` beside this file.

Release 1.0
-----------

Release 1.0 is commit ``84ba5ae``, and it was not signed off. Both
``signoff run`` verdicts were SIGNOFF PASS, but its ``make signoff`` ended
with exit status 2, because the own rule reports of both levels failed (37
of 187 and 127 of 529 trunk nets off their layers). Everything else in it
passed. The run went from a fresh clone of that commit, with an empty build
folder, from 00:04:53 to 01:41:08 UTC on 25 December 2026, 96 minutes
(5,775 s), with ``make release`` run on its databases alongside the top's
sign-off. The machine was shared with one other run for most of that time.

Every stage database of the top had the same size as engine-route-9's, and
every figure below comes from runs slice-route-2 and engine-route-9.

.. list-table:: Stages of the release run
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Partition from synthesis to GDS, abstract and timing views
     - 00:32
     - done
   * - Top from synthesis to GDS, abstract and timing views, against the routed partition
     - 00:52
     - done
   * - ``signoff run`` of ``bp_slice``
     - 01:07
     - SIGNOFF PASS, 29 checks
   * - ``signoff run`` of ``bp_engine``
     - 01:26
     - SIGNOFF PASS, 30 checks
   * - ``make views``
     - 01:26
     - done
   * - Own checks
     - 01:41
     - pass, but the rule reports of both levels fail

``lock`` was not applicable in these two runs, because the clone had no
locked limits beside it. ``make release`` ran from a second checkout of the
same commit that has them, on the same build folder, and there ``lock``
passed at both levels.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - bp_slice
     - bp_engine
   * - Setup WNS, slow (ns)
     - +0.704
     - +0.163
   * - Hold WNS, fast (ns)
     - +0.071
     - +0.022
   * - Cell area (um2)
     - 403,122
     - 357,830
   * - Power, sustained workload (mW)
     - 26.8
     - 121.4
   * - Skew slow / typical / fast (ns)
     - 0.222 / 0.152 / 0.112
     - 0.312 / 0.200 / 0.159
   * - Flat skew and insertion delay, slow (ns)
     - 
     - 0.324, 4.649
   * - Flat timing, worst setup and hold (ns)
     - 
     - +0.126 slow, +0.048 fast
   * - IR drop VDD / VSS
     - 0.104% / 0.149%
     - 0.117% / 0.120%, flat 0.221% / 0.269%
   * - Trunk nets at fault in the rule report
     - 37 of 187
     - 127 of 529

The own checks' verdict lines are in ``own_checks.txt`` beside this file.

Release bars
~~~~~~~~~~~~

``make release`` ran ``signoff run --release`` at both levels in 599 s:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

In the release mode the top's ``drc`` did not run the kit's extra rule
decks, with the note "the kit's extra rules were not run: this is a release
of over 10,000 cells". The top's ordinary sign-off run of the same
database, above, ran them and passed. The summaries are ``bp_slice.txt`` and
``bp_engine.txt``.

Attempts before this run
~~~~~~~~~~~~~~~~~~~~~~~~

Two earlier runs of ``make signoff`` from fresh clones did not finish, and
each led to a fix of the ``signoff`` target.

* Commit ``70b3c58``. The flow's make file chose the partition's views when
  it was read, before the partition's flow had run, so the top was built
  against the placed partition's abstract and ideal-clock timing views, and
  its detailed route stayed at 4 violations. The run was stopped. Since
  ``e09c04d`` the top is made in a make of its own and stops when it would
  use the placed partition.
* Commit ``e09c04d``. The top's sign-off target ran the partition's make
  once more, which merged the partition's GDS again with a new date stamp.
  The top's finish stage then ran again and deleted the top's abstract, so
  ``make views`` would have stopped after the sign-off runs. The top's
  sign-off no longer found the partition's PASS on the same GDS, and ran DRC
  over the partitions' layout as well (the SRAMs still black boxes). That DRC
  took over two hours: the front, back, wells and five of the six extra
  decks gave no marker, and the last extra deck was still running when this
  record was written. Since ``84ba5ae`` the partition's make runs once.

``make signoff`` on commit ``1454160``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a fresh clone of commit ``1454160`` (a checkout
under the project's work area, so ``lock`` was compared), with an empty build
folder, from 06:01 to 07:27 UTC on 25 December 2026, 86 minutes (5,137 s),
with a CI run of the same commit beside it for its first 9 minutes. The
repair stage at the end of each level's flow found no sign-off limit
missed on either extraction and passed both layouts on unchanged:

::

  before the repair: setup 0.376 ns, hold 0.077 ns, slew violators 0, capacitance violators 0
  no sign-off limit missed on the extraction, so the routed level goes on unchanged
  before the repair: setup 0.392 ns, hold 0.033 ns, slew violators 0, capacitance violators 0
  no sign-off limit missed on the extraction, so the routed level goes on unchanged

Both final databases have the sizes of slice-route-4's and engine-route-11's,
and every sign-off figure equals theirs and release 1.0's:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

The make ended with exit status 2, because the rule reports of both levels
fail (37 of 187 and 127 of 529 trunk nets). Every other own check passed:
outline and abstract, utilization, the skew of each level, flat skew and
insertion delay, flat timing at every corner and mode, the IR sum, the
scan shift through all twenty chains and the four-state reset simulation of
the RTL and the final netlists.

``make release`` was first started while the partition's own sign-off run
was still writing its report, which the top's release run reads. The top's
release run then found no run of the partition that had judged its GDS:

::

  FAIL  levels       0 of 1 items passed, 0 s
          fail bp_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL bp_engine (not signed off): 28 passed; failed: lvs, levels, record; not applicable: frozen, rebuilt, faults

That run is void, because its input was incomplete (the partition's LVS
and power were missing too); it was run again once the partition's sign-off
had ended.

The second ``make release`` on the same build folder passed at both levels
in 451 s:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

``bp_slice.txt``, ``bp_engine.txt`` and ``own_checks.txt`` beside this file
came from this run and its ``make release`` until ``56a8e8a``. Release 1.0's
figures above are the same.

``make signoff`` on commit ``56a8e8a``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a fresh clone of commit ``56a8e8a`` with an empty
build folder, from 10:54 to 13:44 UTC on 25 December 2026, 170 minutes
(10,188 s). The machine was shared with the build of slice-route-5 and
engine-route-13 and their sign-off runs for most of that time, so the time
is not that of an idle machine. The clone lay outside the project's work
area, so ``lock`` was not applicable in its two sign-off runs. The make
ended with exit status 0:

::

  SIGNOFF PASS bp_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 30 passed; not applicable: lock, frozen, rebuilt, faults
  rule report: PASS
  rule report: PASS
  ir sum: PASS
  PASS 20 chains, 13570 flops, every pattern out unchanged

Every stage database from the floorplan on has the digest of slice-route-5's
and engine-route-13's, and every sign-off figure equals theirs. Every own
check passed, the two rule reports among them (0 of 187 and 0 of 596 trunk
nets at fault).

``make release`` then ran from a second checkout of the same commit under
the project's work area, on the same build folder, once both sign-off runs
had ended. It passed at both levels in 895 s, with ``lock`` compared:

::

  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults

``bp_slice.txt``, ``bp_engine.txt`` and ``own_checks.txt`` beside this file
came from this run and its ``make release`` until release 1.1.
