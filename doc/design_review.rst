#######################
Dorab-DDC design review
#######################

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets, and a second review of the plan
followed. Each row below gives a fault that was shown with its failing case,
its severity, the fix now in the specification or the reason for none, and
the test or run that covers it. A test marked "passes" passed on the RTL of
commit 2e49f7b, and one marked "planned" does not exist yet.


====================
1 Review of the plan
====================

The following table gives the findings R1 to R17.

+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| Id  | Failing case                         | Severity | Fix, or reason for none            | Covered by                     |
+=====+======================================+==========+====================================+================================+
| R1  | The gather fed the lanes four        | serious  | The gather holds a half per port   | Bench run test=workload,       |
|     | codewords at a time, so three lanes  |          | and feeds codewords across the     | figure                         |
|     | took as long per pair as two, and    |          | beat boundary, so a pair takes     | lockstep_cycles_per_codeword   |
|     | choosing LANES = 3 for the cell      |          | ceil(8 / LANES) cycles. LANES sets | (passes), and the cell counts  |
|     | count would have added about 7,500   |          | the decode lanes only, and the     | at LANES 2 and 3 in run 01     |
|     | cells that serve nothing.            |          | encode side keeps two.             |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R2  | Reads held their tracker until their | serious  | Reads free their tracker when      | Bench run test=workload,       |
|     | data returned. At a real DDR5-8800   |          | their commands issue, and the      | figure                         |
|     | round trip, 32 trackers capped       |          | 8-bit mesh tag rides in a 64-entry | old_read_lines_per_cycle       |
|     | old-format reads near 0.78 lines a   |          | expected-tag FIFO per port. The    | (passes)                       |
|     | cycle, and only an unrealistically   |          | rate is measured with a round trip |                                |
|     | fast controller model reached 1.0.   |          | of at least 60 cycles.             |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R3  | The engine would not read a pair     | serious  | The engine reserves a pair by      | Murphi message and cycle       |
|     | that a tracker held unissued, so a   |          | moving ISSUE when it selects it.   | models (passes), and bench     |
|     | stream of requests to one pair       |          | Earlier requests to the pair issue | runs test=migrate and          |
|     | starved the migration. Had ISSUE     |          | first in the old format, and later | test=ordering, which stream    |
|     | moved only after both controllers    |          | ones wait for the write-back and   | requests to the pair at ISSUE  |
|     | took the migration reads, a write    |          | run in lockstep.                   | (passes)                       |
|     | issued in between would have been    |          |                                    |                                |
|     | read after it and lost at            |          |                                    |                                |
|     | write-back.                          |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R4  | ms_wd has no tag, but writes could   | serious  | ms_wd is taken strictly in write   | Bench runs test=migrate,       |
|     | issue out of arrival order. With     |          | order. The oldest write either     | test=lockstep and              |
|     | lockstep writes to lines 2P, 2P+1    |          | issues with its line or parks the  | test=ordering, with writes to  |
|     | and 2Q, the read-modify-write of 2Q  |          | line in its tracker's slot.        | both halves of a pair and a    |
|     | took the line of 2P+1 and both were  |          |                                    | third pair (passes)            |
|     | corrupted. A write waiting on its    |          |                                    |                                |
|     | pair also blocked every later write. |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R5  | The encoder needed both banks free   | minor    | Each bank reads into its own       | Migration rate under traffic   |
|     | in one cycle, so with staggered port |          | staging row, and the encoder       | from bench run test=workload,  |
|     | arrivals migration fell to one pair  |          | starts once both rows are present. | in a run record (planned)      |
|     | in five cycles or worse.             |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R6  | A lockstep half waiting at a port's  | minor    | ls_gather keeps a half register    | Bench run test=lockstep, old-  |
|     | head stalled the old-format reads    |          | per port, which frees the port     | format reads behind a late     |
|     | behind it for as long as its partner |          | once the half is taken.            | lockstep half (passes)         |
|     | took.                                |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R7  | mrst_n cleared CURSOR, firmware      | serious  | mrst_n is the channel reset, which | Bench runs test=channel_reset, |
|     | could not know its last value, and   |          | also resets the controllers and    | test=traffic and test=migrate  |
|     | the controllers' reset dropped       |          | the mesh-stop trackers, and memory | (passes)                       |
|     | accepted write-backs, so any         |          | is not kept. ms_req_ready stays    |                                |
|     | restored cursor re-migrated or tore  |          | low until CTRL.ENABLE. MODE,       |                                |
|     | pairs. Traffic also resumed in       |          | CURSOR, FAIL_DEV and PAIR_COUNT    |                                |
|     | NORMAL mode before firmware acted.   |          | are written only while stopped and |                                |
|     |                                      |          | drained.                           |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R8  | Only the handshake bits crossed, so  | serious  | The mclk side's ready state        | Register unit bench, mrst_n    |
|     | the pclk side could not see an mclk  |          | crosses to pclk, and any access    | and prst_n in each pclk cycle  |
|     | reset. A write acknowledged just     |          | ends with PSLVERR while it is low. | of a transfer (passes), and    |
|     | before mrst_n was repeated after     |          | The mclk side takes a request only | bench run test=apb_reset       |
|     | release or the access hung, and a    |          | after seeing it low after reset.   | (passes)                       |
|     | read could return a changing bus     |          | mrst_n lasts at least two pclk     |                                |
|     | with OKAY.                           |          | periods and 16 mclk cycles.        |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R9  | With synchronous resets,             | serious  | Port ready and valid are forced    | Bench run test=channel_reset   |
|     | ms_req_ready and the other           |          | low by the asynchronously asserted | (passes), and the four-state   |
|     | handshakes stayed high until the     |          | reset, and the reset is ORed into  | reset simulation (planned)     |
|     | next mclk edge after mrst_n fell,    |          | every clock-gate enable.           |                                |
|     | taking a transfer into logic in      |          |                                    |                                |
|     | reset. Flops behind a gated clock    |          |                                    |                                |
|     | kept their state through reset and   |          |                                    |                                |
|     | sent a stale response after it.      |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R10 | After a tag mismatch the beat was    | minor    | The head fails, the beat is not    | Bench run test=tag (passes)    |
|     | still used as the head's data, so a  |          | used, the migration stops and      |                                |
|     | tracker could return another pair's  |          | PROTO_ERR is raised. S5 settles a  |                                |
|     | half as good and a migration could   |          | failed migration read.             |                                |
|     | re-encode it.                        |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R11 | With scan_en held at 1 in the flow's | minor    | The flow's SDC leaves test_mode    | Shift-mode hold in the         |
|     | SDC, the timer passes no edge        |          | and scan_en free, and only the     | sign-off run (planned)         |
|     | through a clock gate, so shift-mode  |          | sign-off modes fix them.           |                                |
|     | hold was never repaired and would    |          |                                    |                                |
|     | first fail at sign-off.              |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R12 | Sign-off holds every port-path       | serious  | Port-path registers within 25 ps   | Skew script at every corner    |
|     | register within 45 ps of the mean    |          | of the mean at every corner, on    | (fails at 107.8 ps from        |
|     | clock arrival at every corner, and   |          | balanced leaves, measured by the   | placement, run 07), and the    |
|     | about 2,470 port registers sit at    |          | project's skew script.             | sign-off clocks check (not run |
|     | the far ends of the tree, which an   |          |                                    | yet)                           |
|     | 80 ps skew target does not bound.    |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R13 | With RVT cells first the clock tree  | serious  | The tree uses LVT buffers and      | Insertion from the skew script |
|     | took RVT buffers, and a fit gave     |          | clock gates.                       | at SS (333.7 ps from           |
|     | about 367 ps of insertion against    |          |                                    | placement, run 07)             |
|     | the 350 ps target.                   |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R14 | The named hold sinks alone (SRAM     | serious  | HB delay cells are allowed for     | Hold-buffer report (4.55%      |
|     | inputs, scan hops, west inputs,      |          | hold, SRAM inputs launch from the  | after the tree, run 07)        |
|     | capture crossings) estimated at 6.9  |          | SRAM's own leaf, the pclk tree is  |                                |
|     | to 8.1% of standard-cell area before |          | balanced to mclk in capture, and   |                                |
|     | functional hold, against 8%, with    |          | the specification keeps a hold     |                                |
|     | the HB delay cells barred.           |          | budget per sink.                   |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R15 | The budget of 720 ps of logic per    | minor    | The budgets are restated, and      | Placed timing at SS within 45  |
|     | stage ignored the scan flop's 106 ps |          | stages that cross the strip are    | ps of the period (-3.5 ps, run |
|     | clock-to-output and the skew on      |          | budgeted at 600 ps.                | 05)                            |
|     | paths across the strip, which have   |          |                                    |                                |
|     | about 600 ps, and ICG enable paths   |          |                                    |                                |
|     | about 580 ps.                        |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R16 | Counting the port register, a gather | minor    | The lanes are limited to seven     | Bench run test=workload,       |
|     | register, eight lane stages, line    |          | stages, and the specification      | figure lockstep_read_latency   |
|     | assembly and ms_rd gave 14 of 14     |          | counts every stage. The RTL lanes  | (passes)                       |
|     | cycles for lockstep reads.           |          | have five, which gives 10 of 14    |                                |
|     |                                      |          | cycles.                            |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| R17 | The block kept the whole 3% IR       | ---      | Not adopted. The requirement gives | Sign-off ir with the supply at |
|     | budget, though drops add across the  |          | 3% per rail to this block, fed at  | the M7 pins (planned)          |
|     | levels of a hierarchy.               |          | its own supply pins, which is how  |                                |
|     |                                      |          | a block's share is judged. The     |                                |
|     |                                      |          | grid above it is outside the       |                                |
|     |                                      |          | block, and the integration notes   |                                |
|     |                                      |          | state the assumption.              |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+


===============
2 Second review
===============

The following table gives the cases S1 to S6 of the second review. The
specification states each new rule and the case that it closes.

+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| Id  | Failing case                         | Severity | Fix, or reason for none            | Covered by                     |
+=====+======================================+==========+====================================+================================+
| S1  | FAIL_DEV is device 3 of subchannel   | serious  | Poison is per half (half 0, half 1 | Reference model self-test      |
|     | 0. A soft error on another device of |          | or both). A read-modify-write      | "poison marks its half"        |
|     | subchannel 0 makes line (P, 0)       |          | stores its own half as good,       | (passes), and bench run        |
|     | uncorrectable while (P, 1) decodes.  |          | poisons only a bad partner and     | test=migrate (passes)          |
|     | Migration poisoned the whole pair    |          | completes with status 0.           |                                |
|     | and lost (P, 1), and a full-line     |          |                                    |                                |
|     | write to either line was then        |          |                                    |                                |
|     | refused, so neither could be written |          |                                    |                                |
|     | again before a channel reset.        |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| S2  | Device 3 of subchannel 0 has failed  | serious  | Poison adds the pattern P(s) with  | Reference model self-tests     |
|     | and reads 0, and check device 8 is   |          | syndromes (0, 0, 0, s) to the four | "poison plus one error stays   |
|     | stuck at 0. Migration encoded the    |          | check symbols. No pattern of three | reported" and "no pattern of   |
|     | zero data and inverted checks 8 and  |          | symbols or fewer has those         | weight 3 or less", both        |
|     | 9. The lockstep decoder saw the      |          | syndromes, so the erasure plus any | exhaustive (pass), and bench   |
|     | erasure plus one error at 9,         |          | one further device error stays     | run test=migrate, which keeps  |
|     | corrected it and returned lost data  |          | reported.                          | the second fault (passes)      |
|     | as good.                             |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| S3  | Insertion was only capped at 350 ps. | serious  | Two-sided target of 330 to 350 ps  | Skew script at every corner    |
|     | A 250 ps tree passed every block     |          | mean arrival at the port registers | (planned)                      |
|     | check, but on chip read data arrived |          | at SS, with the TT and FF figures  |                                |
|     | up to 100 ps late, and the block's   |          | given to integration.              |                                |
|     | outputs launched 100 ps early        |          |                                    |                                |
|     | against a minimum output delay of 0  |          |                                    |                                |
|     | and could fail hold at the           |          |                                    |                                |
|     | controllers.                         |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| S4  | prst_n falls just before the pclk    | serious  | The reset synchronizer gives a     | Register unit bench, prst_n in |
|     | edge that raises an APB request.     |          | second, clocked output for every   | each pclk cycle of a write     |
|     | Some flops reset in time for that    |          | synchronously reset flop. The      | (passes), and bench run        |
|     | edge and others too late, so the     |          | asynchronous output only forces    | test=apb_reset (passes)        |
|     | request is set while address or data |          | port ready, valid and the APB      |                                |
|     | bits clear, and the mclk side writes |          | request low.                       |                                |
|     | a wrong value or register.           |          |                                    |                                |
|     | Zero-delay simulation and static     |          |                                    |                                |
|     | timing both miss it.                 |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| S5  | Pairs P to P+9 are reserved and      | serious  | Write-backs go in pair order. On   | Murphi message model with a    |
|     | requests wait on P when a tag        |          | the mismatch P and every later     | nondeterministic tag mismatch, |
|     | mismatches on the migration read of  |          | reserved pair are discarded        | and bench run test=tag         |
|     | P. Draining wrote P back poisoned    |          | unwritten, their reads are         | (passes)                       |
|     | although its DRAM contents were      |          | drained, ISSUE returns to P and    |                                |
|     | intact, and stopping left P locked,  |          | the waiting requests run in the    |                                |
|     | its requests never ran and the       |          | old format.                        |                                |
|     | migration never drained.             |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| S6  | A write of CTRL.ENABLE raises its    | serious  | After its reset the mclk side      | Register unit bench, mrst_n in |
|     | request at 0 ns, and mrst_n is low   |          | ignores the request synchronizer   | each pclk cycle of a write     |
|     | from 0.1 to 20.1 ns. The pclk side   |          | for three mclk cycles and only     | (passes), and bench runs       |
|     | ends the write with PSLVERR at 30    |          | then waits for the request low.    | test=apb_reset and             |
|     | ns. The mclk side's request          |          |                                    | test=channel_reset (passes)    |
|     | synchronizer, reset to 0, shows a    |          |                                    |                                |
|     | false low after reset, meets the     |          |                                    |                                |
|     | seen-low rule and then takes the old |          |                                    |                                |
|     | request, so the failed write enables |          |                                    |                                |
|     | traffic.                             |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+


===================================
3 Review of the timing changes
===================================

The pipelining of run 05 and the test-mode reset gating were reviewed in the
same way, from the requirements and the specification alone. The following
table gives the faults that were shown.

+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| Id  | Failing case                         | Severity | Fix, or reason for none            | Covered by                     |
+=====+======================================+==========+====================================+================================+
| T1  | With LANES = 3 the codec can deliver | serious  | Fixed by refusal. ``dorab_ddc``    | LANES check (make              |
|     | the next partner half three cycles   |          | stops elaboration with ``$fatal``  | check-lanes): LANES = 3 is     |
|     | after the first, while the capture   |          | for any LANES other than 2, the    | refused with the message and   |
|     | register of the pair buffer is still |          | count chosen in run 01             | LANES = 2 elaborates. It       |
|     | full, because the buffer-write start |          | (specification, section 14.1).     | failed on the frozen RTL,      |
|     | is now registered. The second half   |          |                                    | where LANES = 3 elaborated.    |
|     | overwrites the first and a wrong     |          |                                    |                                |
|     | pair is written.                     |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| T2  | A migration half at the head of a    | serious  | Fixed. Line slots free             | Bench run test=timing_review:  |
|     | port's line slots blocks the old-    |          | independently, a migration hold    | old_read_latency 9 on the      |
|     | format read behind it until its bank |          | and spare per port take complete   | frozen RTL (fails), 6 on the   |
|     | has taken both rows. With write-back |          | halves out of the slots, migration | fixed RTL (passes, at the      |
|     | reads and a parked line on that      |          | goes ahead of parked lines while   | limit, seeds 1 to 9).          |
|     | bank, the read returns about 9       |          | a second half waits, and           |                                |
|     | cycles after its last beat, against  |          | migration reads are at least four  |                                |
|     | 6, with nothing else pending on      |          | cycles apart (specification,       |                                |
|     | ms_rd. The timing pass adds one      |          | section 14.1).                     |                                |
|     | cycle to this case.                  |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| T3  | A write-data credit now returns      | minor    | Fixed. Four write-data queue       | Bench run test=timing_review:  |
|     | three cycles after its push and the  |          | entries per port restore one write | old_write_lines_per_cycle      |
|     | queue holds three entries, so direct |          | every two cycles (specification,   | 0.200 on the frozen RTL        |
|     | writes to one subchannel run at one  |          | section 14.1).                     | (fails), 0.500 on the fixed    |
|     | every three cycles instead of two.   |          |                                    | RTL (passes).                  |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| T4  | The interface document still gives   | minor    | The interface document gives the   | Interface document, sections   |
|     | the reset pins as the synchronous    |          | test-mode reset timing.            | 8.1 and 9                      |
|     | resets in test mode, where the       |          |                                    |                                |
|     | synchronizers now run on tclk.       |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+


========================================
4 Review of the changes after the freeze
========================================

The RTL changes of specification section 14.1 were reviewed in the same way,
from the requirements and the documents alone. The following table gives
the findings and their outcome.

+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| Id  | Failing case                         | Severity | Fix, or reason for none            | Covered by                     |
+=====+======================================+==========+====================================+================================+
| F1  | A controller holds its read returns  | serious  | Fixed as proposed, in the port.    | Bench run test=timing_review,  |
|     | (the interface allows it) while      |          | Beat 0 of a migration burst is     | held-returns part: one read of |
|     | migration reads and an old-format    |          | launched only while the port holds | 100 on sc1 at 9 cycles before  |
|     | read queue, then returns them back   |          | fewer than two migration halves in | the fix (fails), worst 6 of    |
|     | to back with a write-back and two    |          | its slots, hold and spare, so the  | 100 on each port after it      |
|     | partner halves on the same bank. The |          | burst waits in the port register   | (passes, at the limit, seeds 1 |
|     | migration halves fill the hold, the  |          | and holds scN_rd back              | to 9).                         |
|     | spare and both line slots, and the   |          | (specification, section 14.1).     |                                |
|     | old-format read returns 7 or more    |          |                                    |                                |
|     | cycles after its last beat.          |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| F2  | A lockstep write-back takes two      | serious  | Not shown on the RTL. The          | Bench run test=ordering: read- |
|     | write-data credits of a port, and    |          | scheduler holds a direct write     | modify-write and migration     |
|     | with four entries a direct write on  |          | back from the beat slots that it   | write-backs beside direct      |
|     | that port finds two free credits in  |          | reserves for a write-back, and a   | writes, the direct line and    |
|     | the cycle of the write-back's second |          | write-back does not start on a     | the scN_wd_ready release swept |
|     | beat. If the rules allow it there,   |          | port with a direct candidate       | around the start, with credits |
|     | two beats meet in the write-data     |          | (sequencer section 7.3).           | short, under the write-data    |
|     | stage and the beat order on scN_wd   |          |                                    | checks of tb/run.sh (passes at |
|     | breaks.                              |          |                                    | 6dc6795).                      |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| F3  | The interface document still said    | minor    | Fixed in the interface document,   | Interface document, section 6  |
|     | that an old-format read waits behind |          | section 6.                         |                                |
|     | a migration half for about 9 cycles, |          |                                    |                                |
|     | and that migration halves and        |          |                                    |                                |
|     | parked lines simply alternate.       |          |                                    |                                |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+
| A1  | The documents do not say where the   | serious  | Not shown on the RTL, which checks | Bench run test=tag under the   |
|     | halves of discarded pairs are        |          | a half against the window when its | discard check of tb/run.sh: 26 |
|     | dropped (serious if at return).      |          | bank takes it and counts it as     | halves of discarded pairs      |
|     | If they are dropped at their         |          | outstanding until then, as         | reach the bank after the walk  |
|     | return, a late half in the           |          | proposed.                          | cleared their slot, one of     |
|     | spare could mark a slot that the     |          |                                    | them from the spare and one    |
|     | discard walk has cleared, and a      |          |                                    | from the hold, and none marks  |
|     | later write-back would use it.       |          |                                    | its slot (passes at 6dc6795).  |
+-----+--------------------------------------+----------+------------------------------------+--------------------------------+

The review also found statements that are unclear or disagree: whether the
banks act on migration requests one cycle earlier or exactly (specification
section 14.1 against datapath section 2.2), when a freed slot, the hold and
the spare count as free (datapath section 1.2), the reason given for the
four-cycle spacing of migration reads, which assumes that returns keep their
issue spacing, and the wait of a parked line under the migration-first rule,
which has no stated bound.
