Slice sign-off
==============

Run: ``signoff run signoff/spray_slice.toml -j 8 --record`` from a clean
clone at commit 4d61dbe, on the layout of run 02. Verdict: SIGNOFF FAIL,
26 checks passed, mutants failed. ``runs/signoff.csv`` holds its figures.

==========================  ============  ==========================
Figure                      Value         Limit
==========================  ============  ==========================
Setup slack, func SS        +52.2 ps      0
Hold slack, func FF         +9.3 ps       0
Clock latency, SS           193 ps
Clock skew                  18.8 ps
Port skew                   5.4 ps        58.8 ps
Clock slew, TT              36.5 ps       60 ps
Utilisation                 56.1%
Router violations, DRC      0, 0          0
Static IR drop              0.648%        0.7%
Power (workload)            69.0 mW
Lines, branches covered     100%, 99.5%   90%
Mutants caught              76.7%         85%
Control mutants caught      75.0%         70%
==========================  ============  ==========================

The runs of the bench on the RTL took 34 s together. The gate-level runs
on the synthesized and the final netlist pass from three random starts and
from all ones. The rtl check proves all but 27 of 38,824 compare points
and covers those with 20,000 random cycles.

Two earlier whole runs failed more checks, each fixed before this run.
The first ran on the layout before run 02, the second on run 02's layout
from commit ee8ea86.

* structure (first run): 48 unread slice inputs, the upper bits of
  ``cum_psn`` on every lane. The event now carries ``cum_psn`` modulo 4096
  (commit ee8ea86, which run 02 includes).
* rtl (both runs): the sign-off's RTL reader was killed for memory while
  expanding the queue's 32-bit modulo into eighty dividers. The queue now
  wraps its pointers by one subtraction (commit 2fef9d4).
* gatesim (second run): every gate run stopped at its first edge on a
  credit assertion in the column merge, because the run starts from random
  state and the assertion did not wait for the reset. Assertions now wait
  until their module has seen eight reset cycles in a row (commits
  963416c, 7e280f4 and 6b1596a).

The RTL changes after run 02 touch only the queue's pointer arithmetic and
the assertions, so the layout was kept, and the rtl and equiv checks
compare it with the RTL as it now stands.

The 7 surviving mutants are listed in ``signoff/pending``. They sit in the
LFSR taps, the scanner's second hole in the wrapped part of the bitmap,
the tie-break pointer, one flow row's ``floor`` bit and a bypass source
bit. None was examined for a design fault beyond the bench's own runs.
