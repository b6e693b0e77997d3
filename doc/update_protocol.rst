Table update protocol
=====================

A table command travels from ``TBL_CMD`` in the register domain through the
host crossing to the SRAM arbiter, which writes its entry as one burst between
the lookup bursts of the four pipelines and sends a done back for
``TBL_STATUS``. Lookups read the label word, then the four-word next-hop entry
it points to, each read as one burst whose words come back through the
pipeline's response crossing. Any of the three domains can be reset alone
while this runs. We checked the protocol with two Murphi models before the
arbiter was written: ``murphi/table_update.m`` follows the messages, and
``murphi/sram_pipeline.m`` follows the controller pipeline edge by edge.
``make model`` runs both with rumur (outside CI, about two and a half
minutes on two cores), and ``runs/model_checking.md`` has the figures.

Protocol rules
--------------

These are the rules the models hold the RTL to. Rules 1 to 5 cover normal
operation, the rest cover resets.

.. list-table::
   :header-rows: 1
   :widths: 4 50 46

   * - Rule
     - The arbiter, controller or lookup unit must
     - Because
   * - 1
     - grant a whole entry (one or four words) as one burst, on consecutive
       address edges.
     - A lookup then reads either every old word or every new word.
   * - 2
     - grant a lookup read only when the words already granted to that
       response crossing and not yet written, plus the new burst, fit in the
       free space the SRAM side sees. A host command needs room for its done.
       Every response FIFO holds at least four words.
     - A reader that stops popping only stops itself. With two words a
       next-hop read is never granted (counterexample 3).
   * - 3
     - write the done of a host write after its last write-data edge (edge
       k+5 for a four-word burst whose first address is at k).
     - ``done`` then means the SRAM holds the entry.
   * - 4
     - leave the address bus idle for one edge after a write burst before a
       read burst starts. A write may follow a read on the next edge.
     - The write data for an address at k reaches the SRAM only at k+2, so a
       read of that word at k+1 returns the old word (counterexample 6).
   * - 5
     - set ``busy`` and clear ``done`` and ``aborted`` at ``TBL_CMD``. A
       ``TBL_CMD`` while the host crossing is down ends ``aborted`` at once.
     - The status then always belongs to the last command, and no port takes
       a transfer while the logic behind it is in reset.
   * - 6
     - take both sides of a crossing down in the same cycle. The partner
       reset is asserted asynchronously on the far side and released through
       its synchronizer. While down, writes are dropped and the read side
       shows empty.
     - The message model takes a crossing down in one step. A side that
       learns of the reset later can see a pointer jump first.
   * - 7
     - drop every response word and done of a burst whose crossing was not
       ready in any cycle from its grant to its last FIFO write. The burst
       itself runs to its end on the SRAM bus.
     - Otherwise a crossing that is back up before the burst ends receives
       words nobody asked for (counterexamples 1 and 2). The RTL must not
       rely on a reset outlasting a burst.
   * - 8
     - add one to the lookup epoch each time ``lk_up`` falls, keep the epoch
       through a core soft reset, and drop any response of another epoch.
     - The epoch is the second guard behind rule 7. Cleared by the core
       reset it would accept an old word (counterexample 2).
   * - 9
     - end every lookup in flight as ``lookup_aborted`` when ``lk_up`` falls,
       and end a lookup that would start while ``lk_up`` is low as
       ``lookup_aborted`` at once.
     - No frame waits on a crossing that is in reset.
   * - 10
     - stop granting once an SRAM soft reset is requested, and apply the
       reset only when the issue stage is empty and no write data is left in
       the data pipeline.
     - A reset inside a burst leaves a torn entry (counterexamples 5 and 8).
       Without the grant stop, back-to-back bursts could hold the reset off
       for as long as traffic lasts.
   * - 11
     - report ``aborted`` for a command whose crossing went down before its
       done was taken, whether or not its burst ran.
     - ``aborted`` therefore means the entry holds its whole old or its whole
       new contents, and the control processor rewrites it.
   * - 12
     - clear ``busy``, ``done`` and ``aborted`` at a register soft reset. A
       command already in the SRAM domain may still be written, and its done
       is dropped by rule 7.
     - The control processor asked for the reset and rewrites the entry. The
       staging registers are cleared too, so it stages the entry again.

The control processor side is in the table update protocol section of
``doc/interface.rst``. The model follows control processor rules 1, 2 and 4
from there and lets the control processor rewrite a next hop in place while a
label points to it.
That is worse than rule 3 allows, and it is what gives the torn-read check
something to catch.

Rule 4 rests on one assumption about the SRAM: a read whose address the part
samples on the same edge as the data of an earlier write to that word returns
the new word. This must be checked in the chosen part's data sheet. If it
does not hold, the idle gap after a write grows to two edges.

The SRAM bus table of ``doc/interface.rst`` has the SRAM drive a read word
after edge k+2. A NoBL part drives it after edge k+1, in the same bus cycle as
the write data for an address at k (``doc/sram_timing.rst``, bus cycle), and
the pipeline model uses the part's timing. With the table's timing a write on
the edge after a read would drive ``sram_dq`` together with the SRAM, which
the run ``sram_pipeline_late_read_word`` shows in five edges. The table's read
row should read edge k+1.

Message model
-------------

``murphi/table_update.m`` is the smallest system in which host writes and
lookups of two pipelines meet on one entry.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Modelled as
   * - SRAM
     - one label word (valid or not) and one next-hop entry of four words
   * - next-hop words
     - a version per word: 0 is type invalid, valid writes alternate 1 and
       2
   * - pipelines
     - two, each with a label stage and a next-hop stage, so two lookups
       in flight each, symmetric (a scalarset)
   * - lookup unit
     - label read, next-hop read from the label word, epoch check, abort on
       ``lk_up`` falling
   * - lookup crossings
     - request FIFO of 2, response FIFO of 4 words, one credit counter each
   * - host
     - one command at a time (four-word next-hop write or one-word label
       write), busy, done, aborted
   * - host crossing
     - one command entry, response FIFO of 2 dones
   * - arbiter and controller
     - one burst at a time, one SRAM word per step, rules 1, 2, 7 and 10
   * - resets
     - SRAM soft reset (requested, taken, released), core soft reset,
       register soft reset, RESET_N
   * - forwarding enable
     - set by the control processor once the label is known clear or the
       next hop known written
   * - control processor
     - rules 1, 2 and 4 of the interface, in-place next-hop rewrites

Epochs are stored relative to the lookup unit's own epoch, which takes the
counter out of the state but keeps every comparison, wrap-around included.
Every idle field (an empty FIFO slot, a lookup's saved words, the burst
register between bursts) is undefined, so states differ only in what matters.
A message that a state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Checked by
   * - data
     - the four next-hop words a lookup returns all carry one version
   * - order
     - a next-hop read is issued from a label word of the lookup's own
       epoch
   * - pairing (control rule 2)
     - a valid label never leads to a next hop of type invalid
   * - ownership
     - no response or done from before a crossing reset is taken by a later
       request (ghost flag on every word)
   * - no silent loss
     - a command the control processor waits on ends ``done`` or
       ``aborted``, and ``done`` only with the entry in the SRAM
   * - credits
     - credit plus FIFO words plus granted words equals the FIFO depth, and
       no FIFO overflows
   * - no deadlock
     - deadlock detection with a quiet spell, below

Progress is checked without a fairness assumption. A ghost rule can start a
quiet spell in any state. During the spell no new lookup, command or reset
starts, every rule left enabled uses up work, and only a drained system
(every lookup and command ended, every FIFO empty, every crossing up) may end
the spell. A state in the spell with nothing left to do but not drained is a
deadlock, and rumur reports it. Since the spell can start anywhere, every
lookup and every command ends from every reachable state once new work stops.
Starvation under endless traffic is not covered.

Pipeline model
--------------

``murphi/sram_pipeline.m`` fires one rule per sram_clk edge. On each edge the
SRAM completes the access it sampled two edges before, samples the word the
issue stage presents, and the controller shifts its pipeline and then grants
a burst or applies a pending reset. The host, two lookup request queues, the
response FIFOs with their pop and pointer return, and crossing resets are the
environment and move between edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Holds
   * - issue stage
     - the burst being presented: requester, read or write, label or next
       hop, word index, kill bit
   * - stage 1
     - the word presented on the previous edge, with its address,
       requester, last flag and kill bit
   * - stage 2
     - the word presented two edges back, whose data cycle is this edge
   * - credit counters
     - one per response FIFO, taken at the grant, returned when the read
       pointer reaches sram_clk
   * - reset request
     - pending SRAM soft reset
   * - SRAM (device)
     - its own copy of the last two sampled accesses, kept through a soft
       reset

The write data travels with its word through stages 1 and 2, so the
controller needs no second burst register while the next burst is issued.
The model includes only the stalls of rules 2, 4 and 10 and no bypass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Checked by
   * - write data lands at its address
     - the SRAM's sampled address at the data edge equals the word's
       address
   * - read order
     - no read is sampled while a write to the same word waits for its data
   * - bus
     - the FPGA and the SRAM never drive ``sram_dq`` in one bus cycle
   * - reset never cuts a burst
     - the SRAM never samples write data from an undriven bus
   * - credits
     - credit plus words in the pipeline, in the FIFO and on their way back
       equals the depth, no FIFO overflows, no credit below zero
   * - no deadlock
     - as in the message model

Counterexamples
---------------

Each counterexample below came from a run of the models. The testbench case
under each is the directed test that must cover it.

1. Stale done after a register soft reset. The first message model found it in
   seven steps. The control processor writes a label, the arbiter grants it,
   and a register soft reset takes the host crossing down and back up before
   the word is written. The burst then writes its done into the fresh host
   response FIFO, and the host takes a done with no command in flight. Had the
   control processor issued its rewrite by then, that done would have ended
   the rewrite before it was written. The fix is rule 7. To cover it, the SRAM
   subsystem testbench holds the host crossing's SRAM side not ready for one
   sram_clk cycle at each offset from the grant of a four-word write to its
   done write, then posts a new command at once. No done may appear for the
   first command, the host credit must return to full, and the new command's
   done must come after its own last data edge. At the top level, a register
   soft reset during a four-word commit followed by a rewrite of the entry
   must give ``done`` only for the rewrite and a whole entry on read-back.

2. Stale lookup words after a core soft reset. With rule 7 removed on the
   lookup side, a label read granted before a core soft reset writes its word
   into the fresh response FIFO after the crossing is back. The lookup unit
   drops it by its epoch, but nothing reserved room for it and the credit
   counter rises above the FIFO depth. With the epoch also cleared by the core
   reset, the word is taken as the answer to the next lookup. The fix is rules
   7 and 8. To cover it, the testbench holds a lookup crossing's SRAM side not
   ready for one cycle at each offset from the grant of a four-word read to
   its last FIFO write, then issues a label read in the first cycle after
   ``lk_up`` rises. The FIFO must receive only the new word, never overflow,
   and its credit must be back at the depth once it is empty. At the top
   level, a core soft reset in mid-traffic followed by a frame in the first
   cycle after ``lk_up`` rises must forward that frame by its own lookup.

3. Response FIFO of two words. Both models deadlock at once, because a
   next-hop read needs four credits and never gets them. The fix is rule 2
   (the lookup queues are 16 entries). To cover it, the lookup unit holds
   ``lk_rsp_pop`` low with words waiting, and a next-hop read must not be
   granted until four entries are free, and must be granted and complete when
   the pops resume.

4. Label written before its next hop (run ``table_update_label_first``,
   expected to fail). With forwarding on and the label table clear, the
   control processor writes the label valid first, a lookup reads it and then
   the next hop of type invalid, and the frame is counted ``nh_invalid``
   although the route was meant to exist. The fix is control processor rule 2.
   The testbench case adds a route under traffic. Frames with label L arrive
   throughout while the control processor writes next hop n, waits for
   ``done``, then writes L pointing to n. Frames before the label's ``done``
   are counted ``label_invalid``, frames after it are forwarded to n, and none
   is counted ``nh_invalid``.

5. SRAM soft reset inside a burst (run with the between-bursts condition
   removed). The control processor rewrites the next hop in place while the
   label points to it, the reset cuts the burst after its first word, and a
   later lookup returns a torn entry. The fix is rule 10. The testbench case
   requests an SRAM soft reset at each cycle offset from the grant of a
   four-word commit to two cycles past its last data edge, with lookups of
   that next hop running. Every lookup result and the read-back must be one
   whole entry, and the command must end ``done`` or ``aborted``.

6. Read on the edge after a write (run ``sram_pipeline_read_after_write``). A
   host label write is presented at edge k and a lookup of the same label at
   k+1, one edge before the write data reaches the SRAM. The fix is rule 4. To
   cover it, the SRAM subsystem testbench queues a lookup of label L so that
   it is eligible on the edge after the host's write of L is granted. The
   read's address must come at least two edges after the write's, and the
   lookup must return the new word. The SRAM cycle model must return unknown
   data for a read sampled on the edge after a write to the same word, so that
   a wrong controller fails this case.

7. Read word timing of the interface table (run
   ``sram_pipeline_late_read_word``). With the SRAM driving a read word after
   k+2, a write presented on the edge after a read drives ``sram_dq`` in the
   same cycle as the SRAM. This is a fault of the table, not of the design.
   The SRAM cycle model of the testbench drives a read word after edge k+1
   until the output hold after k+2 and flags two drivers in one cycle. A read
   followed on the next edge by a write must pass without a flag.

8. SRAM soft reset with write data in the pipeline (run
   ``sram_pipeline_early_reset``). A one-word write is presented at k, the
   issue stage is empty at k+1 and the reset is taken, so the SRAM samples an
   undriven bus at k+2. The fix is rule 10, and case 5 covers it once the SRAM
   cycle model fails on a write that samples an undriven or unknown bus.

Second testbench for counterexamples 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample 1 is tested by both ``tb/unit/tb_sram_subsys.v`` and
``tb/unit/tb_sram_protocol.sv`` (``make unit-sram-protocol``), and the second,
written from the documents with its own SRAM cycle model, takes the host
crossing down with a ``reg_rst`` pulse at each sram_clk offset, because the
ports give no way to hold only the SRAM side down for one cycle.
Counterexample 2 is tested by both in the same way, the second pulsing
``core_rst`` at each offset of a next-hop read and then checking that the
response FIFO takes exactly its depth plus its show-ahead word with pops
held.

Lookup timing and arbiter order
-------------------------------

Each context now runs its lookups through a label stage and a next-hop stage,
so a pipeline can have two lookups in flight for each context. Label
responses go to the label stage and next-hop responses to the next-hop stage,
told apart by the kind bit the crossing entries already carry. The lookup unit
pops its response queue in every cycle that shows a word, offers the label
read in the cycle that takes a request and the next-hop read as the lookup
enters the next-hop stage. The arbiter grants the host only when no lookup
queue holds an eligible read, or after the host has waited 511 cycles.

The message model was changed to match. Each pipeline has a label stage
(idle, waiting for the label, holding a valid label) and a next-hop stage, a
new lookup can start while the previous one reads its next hop, and a label
word must find a label read in flight and a next-hop word a next-hop read in
flight, or the model stops on an error. It passes at 2,669,184 states, up
from 1,006,512 with one lookup in flight (``runs/``, release 1.2). The
pipeline model already let lookup requests of either kind arrive and words be
popped at any edge, so it covers the new order and timing unchanged. The
host-last order is one of the orders both models allow, since any eligible
requester may be granted. The faster pop only returns credits sooner, so the
credit rule (a burst is granted only when its whole response fits) has more
room, never less.

What the models leave out
-------------------------

Both models finish well inside five minutes on two cores, so none had to be
cut for time. They leave out these on purpose:

* the second context of each pipeline, which shares the crossing and is told
  apart by the context bit,
* more than one label and one next-hop entry, table read-back and the clear
  command,
* the staging registers. ``TBL_CMD`` is taken to copy the staged words into
  one crossing entry in one cycle,
* time. The 10 us drain of control rule 3, reset lengths and synchronizer
  delays are not modelled. A crossing goes down in one step (rule 6). A
  credit returns at the pop in the message model and after any number of
  edges in the pipeline model,
* fairness between requesters. Any eligible requester may be granted, so
  starvation is not checked,
* what RESET_N leaves on the bus. A burst cut by RESET_N keeps the words
  already written. The control processor keeps forwarding off until it has
  cleared the label or rewritten the next hop, and the data check shows that
  no lookup then reaches the torn entry,
* the SRAM contents in the pipeline model, where a read's result is judged
  by the order of its address against earlier writes.

Each lookup unit registers ``lk_up`` next to itself, because the status comes
from the SRAM unit at the far edge of the die, and the request gating, the
epoch step and the response decode all read that copy. The copy falls one
core cycle after ``lk_up``, so the RTL sees a crossing go down over two
cycles where the models take one step. The models still describe the RTL.
Between the fall of the FIFO side and the fall of the copy, no response word
can show, because the response FIFO's read side is in reset, and
``lk_req_ready`` has already closed the request port. The epoch steps from
the copy a few cycles later, before the crossing can come back up. We ran
``make model``, ``make unit-host-abort``, ``make unit-sram-protocol``, the
short top-level cases and ``make ooc`` on this change, and all of them pass.
