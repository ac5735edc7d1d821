Coverage on the frozen RTL
==========================

The sign-off command measures coverage only when every bench run passes, and
the edge run misses its throughput goal (496 of 500 lines per 1,000 cycles).
Coverage was therefore measured on the RTL of 62a5e3c and the bench of
8096365, in a scratch checkout whose design description leaves the edge run
out, with ``signoff run signoff/wsb_top.toml --only coverage -j 4``. That
design description is not part of the project.

Retries run
-----------

An earlier measurement of this kind stopped because the ``retries`` run
failed in the line-coverage build (175 requests retried where 176 were
expected), while it passed in the bench. The coverage build was not at
fault. With ``--x-initial unique`` Verilator draws the random start values
from the generator that ``$urandom`` uses, so the coverage build saw other
traffic, and its seed met a race that other seeds met in the plain build
too (5 of 24 seeds failed there, 3 of 24 in the line-coverage build).

The case that retries every tracker entry had two faults. A round started
once the CHI model had no open transaction, which can happen while a
retried transaction waits to be sent again or a line is still held in the
merge store (slice 2's transaction 3 had its RetryAck at cycle 3193, when the
round began, and went out again at 3203). And it counted requests, resends
included, so that leftover resend made up the 44 of slice 2, retries were
switched off, and the round's last line went out without one.

The case now waits for the CHI model to be quiet, including transactions
waiting to be sent again, then for ``STATUS.idle`` through the register
port, then for quiet again. It waits until every line of the round has been
sent once with AllowRetry set, and checks the total of 176 and that each of
its own lines had exactly one RetryAck.

=================================================== ===========
run                                                 result
=================================================== ===========
retries, seeds 1 to 24, plain and line builds       48 pass
the same with the old bench                         8 fail
CHI model doctored to drop one retry                fails (175, and the line named)
every bench run but edge, sign-off bench check      pass
every bench run but edge, four-state simulator      pass
=================================================== ===========

Figures
-------

=========== =============== ========
measure     covered         share
=========== =============== ========
lines       2,164 of 2,178  99.36 %
branches    927 of 936      99.04 %
=========== =============== ========

Two modules fall below 90 % of their branches by a tally of the run's data
files: ``wsb_reset_sync`` (the test-mode bypass is never taken, 1 of 2) and
``wsb_sram`` (the BIST mismatch branches, 10 of 12, which only a faulty
memory reaches). The rest are at 94 % or more.

Not run: the edge run itself, and mutants on this checkout.

Mutants
-------

Mutants were drawn in the same way on the crossbar trial's RTL (branch
``xbar``, which differs from the main line only in the crossbar, see the
crossbar record) with the bench of 562f530, by ``signoff run
signoff/wsb_top.toml --only lock,design,bench,coverage,mutants -j 4`` in a
scratch checkout without the edge run. Coverage there was 99.36 % of lines
(2,171 of 2,185) and 99.04 % of branches (929 of 938). The mutant check took
26 minutes, with two synthesis processes of 17 GB each.

=========== ============= ======== ========
draw        caught        share    needed
=========== ============= ======== ========
all         25 of 30      83.3 %   85 %
control     16 of 20      80.0 %   70 %
=========== ============= ======== ========

None of the nine survivors lies in the crossbar. Each was applied by hand to
a copy of the RTL and run in the four-state simulator against the bench of
6fcf76d, which adds its own models of the tag and byte-valid SRAMs with one
cell that can be held at 0, a march with those cells stuck in the mbist run,
a status check after MBIST_RESET, and a merges case in which line timers run
out while the merges that fill those lines still queue.

======================================================== ========================================================================
survivor                                                 result with the bench of 6fcf76d
======================================================== ========================================================================
wsb_merge_data.sv:395, a bit of the queue index inverted caught by merges (a full line sent partial)
wsb_sram.sv:48, a tag wrapper's mismatch flag never set  caught by mbist (status with stuck cells)
wsb_slice.sv:140, a byte-valid bank's BIST select at 0   caught by mbist (status with stuck cells)
wsb_stream_map.sv:144, the mapped bit of a table write   not caught, changes only ``s_axil_rdata`` while ``s_axil_rvalid`` is low
wsb_tap_fsm.sv:70, Capture-IR decoded in Run-Test/Idle   equivalent, Capture-IR always follows
wsb_axil_regs.sv:325, the response register always loads equivalent, read data takes it once
wsb_mbist.sv:35, an engine's address without reset       equivalent, cleared at every start
wsb_merge_tags.sv:503, a line timer counting past expiry equivalent, the line is ready already
wsb_merge_data.sv:224, a bank's read case match at 0     equivalent, the default also writes nothing
======================================================== ========================================================================

The first five are the whole draw's survivors, so that draw would reach 28
of 30 if the three caught here were caught there too.

The mutant check was then run on the main line's RTL of 992d68b with the
bench of 6fcf76d, again in a scratch checkout without the edge run, by
``signoff run signoff/wsb_top.toml --only mutants -j 1`` (67 minutes, one
synthesis process at a time). It drew the same 50 mutants:

=========== ============= ======== ========
draw        caught        share    needed
=========== ============= ======== ========
all         26 of 30      86.7 %   85 %
control     16 of 20      80.0 %   70 %
=========== ============= ======== ========

Both shares now pass. The byte-valid bank's BIST select is caught there.
The queue-index bit of ``wsb_merge_data.sv:395`` and the tag wrapper's
mismatch flag of ``wsb_sram.sv:48`` survive there, although the bench
catches both when each is applied by hand in the four-state simulator. The
likely reason, from the check's descriptions and not verified, is that the
check changes one copy of the statement (one bit of one wrapper in slice 0,
one bit of one queue index) where the hand-applied change took every copy:
the stuck cell of the mbist run then shows the mutant only if it sits on
that bit of that macro. Both survivors still need a test that the check
sees, such as a march with a stuck cell on every bit of every tag way. The other six survivors are those of the
table above.
