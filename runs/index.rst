Runs
====

Every run that decided something has a record here. Timing is in
picoseconds at the slow corner for setup and the worse corner for hold,
from the flow's own extraction unless the record says sign-off.

===  ==============================  ==============  =========  ====  ========  ========  ===  ==============
Run  What                            Stage reached   Setup WNS  TNS   Hold WNS  Overflow  DRC  Cell area
===  ==============================  ==============  =========  ====  ========  ========  ===  ==============
01   Trial synthesis, PATHS 6/8/10   synthesis       met        0                              8,342 um2
02   Slice, PATHS 6                  GDS and views   +35.2      0     +9.7      0         0    7,896 um2
03   Top around run 02's views       GDS             +118.8     0     +8.4      0         0    6,272 um2
04   Slice sign-off, whole           sign-off        +52.2      0     +9.3      0         0    7,831 um2
05   Top with the full grid          GDS, sign-off   +150.2     0     +9.3      0         0    6,421 um2
===  ==============================  ==============  =========  ====  ========  ========  ===  ==============
