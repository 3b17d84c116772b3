das_partition sign-off
======================

The partition was rebuilt from the sources of commit fc63d13, which holds
the ranking list of its own lane (design review row 25), its ranking,
configuration and BIST ports on the south edge, and an outline of 106.488 x
253.26 um (1972 sites by 938 rows), derived from the routed cells and macros
at 63%. It was built with ``make route-hebden_das`` on eight threads, which
builds the partition to its final database and views, then ``make
gds-das_partition``, and signed off whole with ``signoff run
signoff/das_partition.toml``. That run passed every check but the record,
whose figures had moved with the new list and outline, and the run after it
with ``--record`` on the same database gave::

   SIGNOFF PASS das_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The same database was signed off again without ``--record`` at commit
6e338c4, after the top's merge, the bench's new tests and the documents had
moved on (the partition's sources and layout did not change), and gave::

   SIGNOFF PASS das_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

with the same figures as below and the record within its 2%.

=================================  ============  ============
figure                             7dec86b       fc63d13
=================================  ============  ============
synthesized cells                  50,900        54,214
setup slack, SS                    +14.7 ps      +17.0 ps
hold slack, FF                     +6.3 ps       +6.5 ps
clock skew at registers, SS        26.3 ps       35.0 ps
port registers from their mean     9.3 ps (SS)   21.0 ps
clock slew at registers            33.3 ps       29.0 ps
static drop (virus)                0.64%         0.64%
power on the virus run (TT)        169.4 mW      170.4 mW
utilization                        62.7%         62.6%
mutants, all / control             29/30, 18/20  29/30, 17/20 (1)
=================================  ============  ============

(1) At 6e338c4; the run at fc63d13, before the bench's new tests, had 15 of
20.

The power counts the kit's memory views as they are (137.5 mW of the
170.4 mW is the macros' own), so the drop is an estimate on that current,
as sign-off notes. That is mended below. The mutant check passed its bars; its survivors are in
runs/mutants.rst.

The project's own checks on the same database (``make
flat-timing-das_partition clock-skew-das_partition
utilization-das_partition``) passed: setup +12.7 ps and hold +6.6 ps at the
worst corner and mode between registers, skew 34.0, 25.6 and 22.3 ps at SS,
TT and FF against 60, and utilization 62.6% of the core. The drop at clock
cells was not measured again on this database; the clock-drop check of
``make signoff`` needs the top's drop as well, and the top has not been
routed.

Memories counted once
---------------------

The kit's memory views charge 1.345 pJ on every clock edge and a leakage of
their own: 101.3 mW on the virus run, on top of the 36.2 mW that
``power.macro_mw`` adds for the 17 memories at BANDS = 7 (9 x 1.8 mW and 8 x
2.5 mW). Commit 296dc60 gives sign-off copies of the two views with their
``internal_power`` and ``leakage_power`` groups taken out and their timing
unchanged (``scripts/macro_views.py``, ``make macro-views``; design review
row 9). The layout is that of f7e3f22. The whole run with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 252 s
   PASS  drc          3 of 3 items passed, 961 s
   SIGNOFF PASS das_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=================================  ==============================
figure                             296dc60
=================================  ==============================
power on the virus run (TT)        69.6 mW, of which the memories
                                   36.6 mW (36.2 mW from their
                                   figures, 0.4 mW switching on the
                                   nets they drive)
static drop (virus)                0.33% VDD, 0.34% VSS, both at
                                   clock buffers of the memories
setup / hold slack                 +17.0 ps (SS) / +6.5 ps (FF)
port registers from their mean     21.0 ps (SS)
coverage, lines / branches         99.7% / 99.7%
mutants, all / control             29/30, 17/20
=================================  ==============================

Timing, coverage and mutants are those of the runs above; only the power
and the drop moved.
