release-11: release 1.4 again, with at most three sign-off runs at a time
=========================================================================

``SIGNOFF_RECORD=1 FLOW_THREADS=8 make signoff`` in a fresh clone of commit
c79661f, on 2026-12-22, beside the locked limits, bench and cases, so that
the sign-off's lock check was judged on every configuration. The commit
differs from that of run ``release-10`` only in ``scripts/signoff.sh``,
which since fc9706a runs at most three sign-off runs at a time with five
threads each, and in documents. The run rebuilt every stage from the
committed files in 5 minutes, and the five DEF files are byte for byte
those of ``release-10``. The first three sign-off runs took 47 minutes side
by side and the last two 43 minutes, 95 minutes for the whole run.
No run was killed. This is the release run of version 1.4.

::

   SIGNOFF PASS rule_check_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rule_check_engine_133m_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   failed steps: tracker_budget
   36 passed, 1 failed

The figures of all five configurations equal those of ``release-10``
(``runs/signoff.csv``): the ``--record`` run left ``runs/signoff.csv`` unchanged. The own checks gave the same results:
``tracker_budget`` failed 11 of its 47 cases, the listed
``tracker_row_budget``, and every other passed.

Three sign-off runs at five threads each used about 39 GB of the machine's
47 GB in their DRC, where each runs several rule decks side by side. The
memory was read by hand during the run, not logged, so the peak may have
been higher.
