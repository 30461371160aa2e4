F1: bench, coverage and mutants
===============================

``signoff run signoff/vardar_azc.toml --only
lock,design,bench,coverage,mutants`` on the RTL. All twelve bench runs pass,
and the workload run prints the two throughput figures:

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_line_cycles=1680 bench_last_tile_cycles=960

The first bench run failed ``test=registers`` on a read of 0xFFFFE020. The
interface note decoded ``haddr[12:0]`` while placing the tables of engines 2
and 3 above 0x1FFF, so the note now decodes ``haddr[13:0]`` (review R17).

The first mutant run left seven survivors. Three now fail a test from the
specification (a LINES value that sets the top bit of the output-line count,
the exact 15-cycle line interval of a 1-bin tile, and a core reset during a
waiting write). The four others cannot change any port under legal stimulus,
and the verification note lists them.
