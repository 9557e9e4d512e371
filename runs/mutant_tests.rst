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

The mutant score stayed open at 24 of 30, listed in ``signoff/pending``. The design was not changed. The control score, 17 of 20, meets its bar of 14.

Latency and buffering
---------------------

Mutants 9 and 10 change the number of beats that the block takes while its drop output is stalled, and the cycle of the first drop beats of the first page after a core reset. The interface specification now states both figures (section Latency and buffering), and the ``latency`` run checks them exactly. To keep twelve runs, the two random runs became one run of two rounds. Before the mutant check, the new run failed on copies of the RTL with the unpacker's gate enable tied to 1 (35 errors, the first page after the initial reset offered its beats 16 cycles early) and with bit 1 of every pixel FIFO's free count inverted (41 errors).

``signoff run --only lock,design,bench,coverage,mutants`` on c915812 (``build/so_issue11``) then caught both:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 112 s
   FAIL  mutants      2 of 3 items passed, 347 s
         fail pending/all: nothing fails under the pending row halftone_engine:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control
     - Survivors
   * - mutants, with the ``latency`` run
     - c915812
     - 26 of 30
     - 17 of 20
     - 12, 18, 29, 31

``mutants.csv`` of that run names ``test=latency,seed=12`` as the run that caught both 9 and 10. Their reruns on the check's own bench (``+signoff_mutant=N``) show how:

.. code-block:: text

   mutant 9:  inks 3f with the sink stalled: 45 beats accepted, expected 46
              inks 35 with the sink stalled: 45 beats accepted, expected 46
   mutant 10: first page, inks 3f, 193 cycles after the reset: first beat of ink 0 in cycle 53, expected 69

With ink 2 alone, mutant 9 still lets 62 beats in, so only the runs with two or more inks see it. The only failing item was the pending row itself, which was then removed. Coverage stayed at 100% of lines and 99.2% of branches.

After release 1.1 the ``latency`` run gained a check of two pages queued back to back. The first form of it waited on a method call of the page record, which the bench's Verilator build cannot compile (``__Vtrigprevexpr`` not declared), and the function checks on f441102 ended with ERROR for bench and coverage. With a polling loop in its place, the function checks on 90aacaf (``build/so_f441102``) passed again with the same score:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 310 s
   SIGNOFF PARTIAL halftone_engine (not signed off): 5 passed; not run: gatesim, size, ...

The survivors are again 12, 18, 29 and 31 over all modules. The new check also passed on the routed IHP netlist and on the sky130 reference netlist (``tests/netlist_bench.sh``, one run each).
