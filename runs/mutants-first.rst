First mutant runs
=================

Sign-off's mutant check (``signoff run signoff/ibisbill_act.toml --only mutants``) passed its bars
on the first RTL whose testbench passed, so it joined CI. Each run draws 50 mutants from the RTL as
it stands, so the numbers differ between runs.

==================================  =========  ==========  ========================================
Run                                 Survivors  Time        Survivors
==================================  =========  ==========  ========================================
RTL of 60fda15, ``-j 4``            5 of 50    1,098 s     3, 10, 23, 96, 107
CI rehearsal on fc164a8, ``-j 8``   3 of 50    749 s       3, 95, 108
==================================  =========  ==========  ========================================

What each survivor changes, and the test it got:

* QP clamp at 63 inverted to 61 (``act_input_packer``, first run's 10). Only a unit whose qp_c is 62
  shows it, and no run coded one. test=extremes and test=settings now code every component of both
  color spaces at QP 59 to 63, and fail unless some unit reached 62 with a nonzero level; the
  rebuilt mutant then fails at a 16x8 YCgCo-R unit. Killed.
* ``read_done`` stuck at 1 in one transpose wrapper (3 in both runs). The engine uses a landed word
  two cycles after its read and drops it otherwise, so a capture on every cycle changes nothing that
  the engine takes in. No test can show it; listed as a survivor.
* ``issue_last_ready`` term stuck at 1 in the forward YCgCo-R engine (first run's 96, CI's 95). A
  landing re-checks that the last vector is stored, so only timing could change. In a copy of the
  RTL with this fault the hold on the last vector occurred about 2,300 times over the twelve runs and
  the mutant's term was never set at any of them. Unreachability is not proved; listed as a survivor.
* ``req_wdata`` loaded in every cycle in the APB slave (first run's 107, CI's 108). The core uses
  the held data only between the request and PREADY, and APB4 keeps PWDATA stable there, so no
  legal master shows it. Listed as a survivor.
* Write enable stuck at 1 in the 12th-bit array of the YCgCo-R store (first run's 23). In the
  netlist that sign-off mutates, the row and bit registers load only on real writes, so the extra
  write rewrites the last row with the same bits. The same fault written into the RTL fails
  test=workload at its first unit. Listed as a survivor of that run.

The mutant run is the longest step of CI (12.5 minutes at eight cores).
