Tests aimed at the mutant survivors
===================================

The full sign-off run on b72e735 left seven survivors among the 30 mutants over all modules: 8, 9, 10, 12, 18, 29 and 31. Each was examined on a copy of the RTL with the mutation applied, with probes and port traces of all twelve runs, and answered with a test where a port shows the change. The verification plan, section Mutants, gives each survivor's cause.

Two tests were added. ``lane_tail_pages`` in the ``enables`` run drives each ink alone on pages whose last pixel still needs two mask fetches after the unpacker's drain count has run out, and checks ``PAGE_ACTIVE`` and the SLVERR of tile writes until the page has delivered. ``test_coverage_pairs`` in the ``passes`` run gives every lane of every pair reads and write-backs on both phases of its coverage port. The twelve runs then took 2.7 s in Verilator, against 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control
     - Survivors
   * - full sign-off
     - b72e735
     - 23 of 30
     - 17 of 20
     - 8, 9, 10, 12, 18, 29, 31
   * - mutants only, with ``test_coverage_pairs``
     - c4eb0d6 and the test
     - 23 of 30
     - 17 of 20
     - 8, 9, 10, 12, 18, 29, 31
   * - mutants only, with ``lane_tail_pages``
     - c4eb0d6 and the test
     - 24 of 30
     - 17 of 20
     - 9, 10, 12, 18, 29, 31
   * - mutants only, both tests
     - e3c8d8c
     - 24 of 30
     - 17 of 20
     - 9, 10, 12, 18, 29, 31

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 270 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

A third attempt ran each of the six remaining survivors on the mutant check's own bench against ten runs with seeds 100 to 129 and a random start state, 300 runs each. None failed. Mutants 3 and 8 failed on the first seed, which shows that the mutant switch of that bench acted.

The mutant score stays open at 24 of 30, listed in ``signoff/pending``. The design was not changed. The control score, 17 of 20, meets its bar of 14.
