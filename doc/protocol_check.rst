.. ----------------------------------------------------------------
.. protocol_check.rst  Model checks of the put and relocation order
.. ----------------------------------------------------------------

==========================================
Otaru-VLS ordering protocol model checks
==========================================

The rule that a newer put of a key always wins over a relocation of an
older copy rests on the hazard table, the index's conditional accept, the
validity bitmap and the seal-and-drain before victim done. Two Murphi
models check these rules with the rumur model checker before the hazard
table, relocator and index egress are written in RTL.
``protocol/messages.m`` follows whole messages between the host command
path, the engine, the sequencers and flash. ``protocol/pipeline.m``
follows ingress, the hazard table, the relocator and the update queue
cycle by cycle. ``make model`` (``protocol/protocol.mk``) compiles both,
runs them in ``build/protocol`` and fails when a check fails or rumur is
missing. It is not part of CI.

1 Properties
============

Both models check the properties in the table below.

============== ==========================================================
Property       Check
============== ==========================================================
ownership      every index entry names a location that holds a record of
               its own key, in a segment that has not been freed
data           the named record holds the newest value that the index
               has taken for that key
order          no update puts an older value in place of a newer one
               (checked when the host applies an update)
protocol       a message that the receiver's state does not expect is an
               error (grant of a segment in use, victim page or victim
               end with no victim, update naming a free segment,
               relocation update from another segment, victim done
               without its victim)
progress       ``messages.m``: no state without an enabled rule, except
               at rest or out of segments. ``pipeline.m``: from every
               state all puts can reach the index and the victim can
               finish (a rumur liveness property, because every cycle is
               a transition)
3-cycle rule   ``pipeline.m``: a relocated record never passes a put of
               its key whose first beat was transferred two or more
               cycles before the parse, and the cycle-3 write always
               finds a free entry
============== ==========================================================

2 Message model
===============

2.1 Contents
------------

The host sends puts on ``put_`` (with victim end), grants segments, takes
updates and notices from ``idx_`` and keeps a log of applied updates. The
host applies a host put unconditionally and a relocation only while the
key's location equals the old location, and it sets the bitmap bit of
every location that it accepts. It clears a bit when no location that
its index names, or that a core reset could restore, starts in the
granule. The sequencers send the victim's page once it is on flash, or
leave it out when the index names nothing in it, and then send victim
end. The engine holds the hazard count per key (released on the
update's ``idx_`` handshake), the placement queue, one head, the grant
FIFO, the frames, the segment table, the update queue, the relocator with
its window bit, and the seal-and-drain. A core reset empties the engine,
discards frames that have not left, and voids the updates for them. The
host then rolls each key back to the newest applied update whose page
left, and segment loads restore every segment that has a page on flash.

2.2 Size
--------

The committed size is given in the table below.

=============== ===== ==================================================
Constant        Value Meaning
=============== ===== ==================================================
KEYS            1     keys
SEGMENTS        3     segments, each one page
SLOTS           2     records in a page, sharing one bitmap bit
VERSIONS        3     puts per key
PUT_DEPTH       2     ``put_`` packets in flight
PLACE_DEPTH     2     accepted puts waiting for the head
UPDATE_DEPTH    3     update queue entries
LOG_DEPTH       4     host log entries a key
CORE_RESETS     2     resets in a run (a second start has none)
=============== ===== ==================================================

Three segments are the fewest at which a victim, the segment that takes
its relocated records and a segment reused after victim done can all be
in play. Two slots in one granule let a dead and a live record share a
bit. Two start states are explored, one with no reset, so that the reset
rule cannot hide a deadlock, and one with two resets at any point.

2.3 Decisions
-------------

The following choices were made where the specification leaves room.

- A segment has one page. Sealing the page also closes the segment, so an
  idle seal uses up a segment.
- One bitmap bit covers a segment, which is coarser than a 1 KiB granule.
- Grants enter the grant FIFO directly. In the RTL a head without a
  segment takes the first record of its page and holds its update, so a
  grant sent after that record passes. A second record to that head
  before the grant blocks ``put_``, and the host rule of section 4.1 of
  the interface (one record a head until NUM_HEADS grants are held after
  a core reset, and only control packets from a low-water notice) keeps
  that from happening. The model does not show either.
- A head waiting for a segment while the host holds none free ends a run
  (rule ``exhausted``). Running out of segments is the host's concern.
- The host applies an update, and sets its bit, in the cycle of the
  handshake. A victim end of zero pages finishes the half with the same
  seal, drain and write-back as one page.

2.4 Left out
------------

Record CRC, the dead bit, victim errors, skip and abort, unit counts of
releases and of the segment table, the heap and scores, the fab reset and
AXI4 timing are not modelled. Victim selection is any sealed segment
that no head holds open.

3 Pipeline model
================

3.1 Contents
------------

Each rule firing is one clk_core cycle, with the host's next put, its
head and length, ``idx_tready``, the relocator's parse and the head
arbitration as inputs of the cycle. A first beat is transferred in cycle
1, its key passes one stage a cycle and is written into the hazard table
at the end of cycle 3, and the relocator's match in cycle 3 sees that
write. The key pipe never stalls. ``put_tready`` is high while at least
READY_FREE entries are free and the port register can take a beat. Beats
go in order at one a cycle through the port register and dispatch to two
heads. The update is queued when a record's last beat enters its head,
and a head stalls at that beat while the update queue is full. A host
update and a relocation update queued in one cycle go host first. An
entry is released at the end of the cycle in which its update completes
on ``idx_``, so a match in that cycle still sees it. One live record of
key 0 sits in the victim. After it is relocated or dropped, the drain
waits for every update queued before, and victim done then frees the
victim's location.

3.2 Size
--------

The committed size is given in the table below.

=============== ===== ==================================================
Constant        Value Meaning
=============== ===== ==================================================
KEYS            2     keys (key 0 also has the victim record)
PUTS            6     put records in a run
HEADS           2     heads
ENTRIES         4     hazard table entries
READY_FREE      3     free entries for ``put_tready``
KEY_STAGES      2     cycles from the transfer cycle to the write cycle
QUEUE_DEPTH     4     update queue entries
=============== ===== ==================================================

3.3 Left out
------------

Pages, frames, segments, the bitmap and core reset are in the message
model only. Records are one or two beats. Heads stall only as section
4.6 of the interface states, and relocated records are one beat.

4 Results
=========

The runs below were made with rumur 2025.02.02 and four threads. Each
broken variant differs from the committed model in one constant.

==================================== ========== ====== ===============
Run                                  States     Time   Result
==================================== ========== ====== ===============
messages, committed                  2,826,763  9 s    no error
messages, KEYS 2, VERSIONS 2         43,340,146 178 s  no error
messages, HAZARD_DROP 0              2,569,591  8 s    no error
messages, VICTIM_ORDER 0             8,116      0 s    CE1, 20 steps
messages, HAZARD_DROP 1              7,461      1 s    CE2, 23 steps
messages, DRAIN_SEALED 0             349,883    1 s    CE3, 36 steps
messages, LATE_RELEASE 0             241,926    0 s    CE4, 40 steps
pipeline, committed                  636,006    91 s   no error
pipeline, HAZARD_DROP 1              133        0 s    CE2, 3 cycles
pipeline, BYPASS 0                   114        0 s    CE5, 3 cycles
pipeline, KEY_STAGES 3               85,692     1 s    CE6, 8 cycles
==================================== ========== ====== ===============

The two-key message run takes 2.4 GB and is not part of ``make model``.

5 Counterexamples
=================

5.1 CE1, victim message overtakes an update
-------------------------------------------

A put lands in a page that is flushed, and the segment is chosen as
victim while the put's update waits in the queue. The victim message
leaves first, the host finds nothing in the segment and leaves its page
out, the update then arrives and sets the bit too late, and victim done
frees a segment that the index names. Rule: the victim message follows
every update queued before it, and the host sets the bits of every update
received before a victim message before that victim's first page is
sent. Bench test: hold ``idx_tready`` low while a put's page is flushed,
then let the segment be chosen (gc_enable, rebuild). Check that the
victim message never leaves before the update of any record in the
victim segment.

5.2 CE2, dropped relocation with the put still unindexed
--------------------------------------------------------

The relocator drops a record because a put of its key is in the hazard
table, but that put has not reached its head. The drain does not wait for
it, victim done frees the segment, and the index still names the old
copy until the put's update arrives. After a core reset that update is
void, so the key is lost. Rule: a drop by a hazard match holds victim done
until the matching entries are released, and the pages of those puts are
then sealed and drained (HAZARD_DROP 2). Relocating the record anyway and
leaving the choice to the index (HAZARD_DROP 0) passes as well. Bench
test: stall a head by withholding grants so that a put of key K waits
before its head while K's old record is parsed in the victim. Check that
victim done follows the put's update on ``idx_`` and its page on
``page_``.

5.3 CE3, a sealed page not drained
----------------------------------

A relocated record's page is sealed before the half ends (full or idle)
and still waits for ``page_``. The drain waits only for the pages that it
seals, victim done frees the victim, and a core reset then discards the
copy, so the host rolls back to the freed location. Rule: the drain waits
for every page sealed before the half finished. Bench test: hold
``page_tready`` low while a victim's record is relocated into a page that
seals before the half ends. Check that victim done does not come before
that page's last beat on ``page_``.

5.4 CE4, a bit cleared for a location that a reset restores
-----------------------------------------------------------

The host takes a newer put, retires the old location and clears its bit.
A core reset voids the newer update, the host rolls back to the old
location, and the relocator then drops it because its bit is clear.
Rule: the host releases a location and clears its bit only after the page
of the update that replaced it has left. Bench test (host model): put K
twice, reset before the second page leaves, then clean the first
segment. Check that the first record is relocated and indexed.

5.5 CE5, match without the same-cycle write
-------------------------------------------

A put's first beat is transferred in cycle 1, and the relocator parses
the same key in cycle 3 while the entry is being written. Without the
bypass the record is relocated. The index would reject its update, but
the 3-cycle rule is broken. Rule: the match includes the entry written
in the same cycle, as the interface states. Bench test: time a victim
record header so that it is parsed two cycles after a put of the same key
is transferred. Check that no update with that record's victim location
leaves.

5.6 CE6, hazard table overflow
------------------------------

If the key is written three cycles after the transfer cycle, three keys
are in flight when ``put_tready`` is decided. With three free entries a
fourth put is taken, and its write finds the table full. Rule: the
transfer is cycle 1 and the write cycle 3 (two cycles later), which three
free entries cover. A design that writes later needs one more free entry
per cycle. Bench test: one-beat puts of different keys back to back with
``idx_tready`` low. Check that puts taken minus updates completed never
exceeds 32.
