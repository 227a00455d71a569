====
Runs
====

One row for each run that decided something. Slack figures are at SS with 5%
derates and the locked uncertainties. "Placed" runs use ideal clocks and
placement parasitics. B runs are testbench runs of the sign-off command.

===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============
Run  Commit   Level                     Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============
01   e22854f  lane                      synthesis        -39.9     n/a       n/a        n/a       n/a    1,966
01   a4275d9  lane                      synthesis        +60.2     0         n/a        n/a       n/a    1,885
02   41cfbfc  lane                      placement        0         0         -8.9       n/a       n/a    2,273
02   93977ba  top, before repair        placement        -135.5    -9,540    n/a        n/a       n/a    6,220
02   41cfbfc  top                       placement        0         0         n/a        n/a       n/a    5,880
B1   feff48c  top and lanes             testbench        n/a       n/a       n/a        n/a       n/a    n/a
===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============

Records: 01-first-synthesis.rst, 02-trial-placement.rst.
