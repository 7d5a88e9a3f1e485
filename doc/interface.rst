Sandperch-DCM interface
=======================

``dcm`` translates the addresses of eight hosts into blocks of a 4,096-block
memory pool and keeps the pool's ownership while a fabric manager maps,
shares, releases and queries blocks. This note defines what is seen at the
ports and in the registers. It is the reference that the testbench and the
reference model are written from.

Conventions
-----------

- Every link is valid/ready unless stated otherwise. A transfer happens on a
  rising edge of its clock with valid and ready both high. A sender holds
  valid and the payload until the transfer, and a receiver may hold ready low
  for any time.
- Host and fabric-manager links are synchronous to ``core_clk``. The APB port
  is synchronous to ``apb_clk``. The two clocks are asynchronous.
- ``h<h>_`` stands for each host ``h`` from 0 to 7.
- A block is 256 MiB. The virtual block number (VBN) of a request is
  ``addr[39:28]``. The offset ``addr[27:0]`` is not translated and is not
  returned.
- Cycles are ``core_clk`` cycles unless stated otherwise.

Ports
-----

Host links (one set for each host)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``h<h>_req_valid``
     - in
     - 1
     - translation request offered
   * - ``h<h>_req_ready``
     - out
     - 1
     - request accepted on this edge if valid
   * - ``h<h>_req_addr``
     - in
     - 40
     - host address, VBN in bits 39 to 28
   * - ``h<h>_req_tag``
     - in
     - 8
     - returned with the response
   * - ``h<h>_rsp_valid``
     - out
     - 1
     - response offered
   * - ``h<h>_rsp_ready``
     - in
     - 1
     - host takes the response
   * - ``h<h>_rsp_tag``
     - out
     - 8
     - tag of the request
   * - ``h<h>_rsp_block``
     - out
     - 12
     - pool block for status 0, else 0
   * - ``h<h>_rsp_status``
     - out
     - 2
     - see the status table
   * - ``h<h>_inv_valid``
     - out
     - 1
     - invalidate offered
   * - ``h<h>_inv_ready``
     - in
     - 1
     - host takes the invalidate
   * - ``h<h>_inv_block``
     - out
     - 12
     - block that the host must stop using
   * - ``h<h>_inv_id``
     - out
     - 6
     - identifier to acknowledge: bit 5 generation, bits 4 to 0 tracker entry
   * - ``h<h>_ack_valid``
     - in
     - 1
     - acknowledgment, one cycle a pulse, no ready
   * - ``h<h>_ack_id``
     - in
     - 6
     - identifier of the invalidate being acknowledged

Fabric manager
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fm_cmd_valid``
     - in
     - 1
     - command offered
   * - ``fm_cmd_ready``
     - out
     - 1
     - command accepted on this edge if valid
   * - ``fm_cmd_data``
     - in
     - 128
     - command, see the command format
   * - ``fm_rsp_valid``
     - out
     - 1
     - response offered
   * - ``fm_rsp_ready``
     - in
     - 1
     - fabric manager takes the response
   * - ``fm_rsp_data``
     - out
     - 64
     - response, see the response format

APB, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 subordinate controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - low only while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - error on an unmapped address or a write to a read-only register
   * - ``core_clk``
     - in
     - 1
     - 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, synchronized inside
   * - ``apb_clk``
     - in
     - 1
     - 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - test mode: resets come straight from their pins, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - chain inputs, chain 15 on ``apb_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs

``apb_pstrb`` and ``apb_pprot`` are not implemented. Every write writes the
whole word.

Translation
-----------

A host request is checked against that host's settings in the core copy of
the configuration (see Configuration copy) as it stands in the cycle after
the edge at which the request is accepted. The outcome of that check stands
even if the settings change while the request is in flight.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
     - Condition
   * - 0
     - translated
     - enabled, VBN inside the window, and the host's table maps the VBN
   * - 1
     - host disabled
     - the host's enable is 0
   * - 2
     - outside window
     - enabled, and VBN is below the first or above the last VBN of the window
   * - 3
     - unmapped
     - enabled, inside the window, and no mapping is found

Every accepted request gets exactly one response. Responses of one host may
leave in any order and are matched by tag. The block does not look at tags,
so a host that reuses a tag while it is still in flight cannot tell the two
responses apart. Without contention a walk-cache hit responds 3 cycles after
acceptance and a full walk 9 cycles after it: the third (ninth) edge after
the accepting edge sets ``rsp_valid``, so a host that holds ``rsp_ready``
high takes the response on the following edge. Status 1 and 2 respond after
3 cycles, like a hit. Status 3 responds after 3 cycles plus 2 for each level
read. Contention can add cycles, and no request waits forever while
``rsp_ready`` is high.

Each host port reserves a slot in its 8-entry response queue when it accepts
a request, so ``req_ready`` falls when eight requests of that host are in
flight or waiting to leave. It is also low while two accepted requests of
that host wait for the lookup. A host that holds ``rsp_ready`` low therefore
stalls only its own translations, and a RELEASE of a block that one of its
queued responses carries, with every command after that RELEASE (release
step 4).

The block sustains one translation a cycle, summed over the hosts, when every
request hits in the walk cache, and at least 2.5 node reads a cycle on a load
of walk-cache misses (see the specification, Performance).

Translation during table changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A request that overlaps a MAP or SHARE of its VBN returns either status 3 or
  the new block. The order is free until the fabric-manager response of that
  command has left. A request accepted after that response has left returns
  the new block.
- A request that overlaps a RELEASE of its block returns either the block with
  status 0, or status 3. The order is free, with one rule: no response that
  carries block ``b`` leaves for a host after that host's invalidate for
  ``b``. A request accepted after the host has taken the invalidate for ``b``
  never returns ``b`` until ``b`` is mapped again.
- Two requests for one VBN of one host are independent. Each walks or hits on
  its own, and both return the same result unless a command changes the
  mapping between them.

Fabric-manager commands
-----------------------

The fabric manager sends one command at a time on ``fm_cmd``. The block takes
a command only when it has finished the previous one, so ``fm_cmd_ready`` is
low while a command executes. MAP, SHARE and QUERY end when their response is
queued. A RELEASE that finds its block ends when its invalidates are queued
(release step 5), and its response is sent later, when the release retires.
A RELEASE that fails ends when its response is queued.

Command format
~~~~~~~~~~~~~~

.. list-table:: ``fm_cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 7:0
     - command identifier, returned in the response
     - all
   * - 9:8
     - opcode: 0 MAP, 1 SHARE, 2 RELEASE, 3 QUERY
     - all
   * - 14:12
     - host (the source host of SHARE)
     - MAP, SHARE, RELEASE
   * - 27:16
     - VBN (the source VBN of SHARE)
     - MAP, SHARE, RELEASE
   * - 30:28
     - target host
     - SHARE
   * - 43:32
     - target VBN
     - SHARE
   * - 59:48
     - block
     - QUERY
   * - 127:64
     - tag label
     - SHARE

Bits not listed, and fields that an opcode does not use, are ignored.
Commands ignore the host enables and windows.

Response format
~~~~~~~~~~~~~~~

.. list-table:: ``fm_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - command identifier
   * - 9:8
     - opcode
   * - 15:12
     - error code, 0 for success
   * - 27:16
     - block: allocated (MAP), shared (SHARE), released (RELEASE), queried (QUERY)
   * - 35:28
     - owner vector: QUERY, and the owners that were invalidated (RELEASE)
   * - 36
     - shared flag (QUERY)
   * - 37
     - releasing flag (QUERY)
   * - 43:38
     - shared-tag index (QUERY of a shared block, and SHARE)
   * - 63:44
     - 0

On an error the block, owner vector, flags and tag index are 0, except that a
SHARE error other than 2 returns the source's block. Every other bit is 0
where the command does not define it.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the command took effect
   * - 1
     - ALREADY_MAPPED
     - MAP: the VBN is mapped. SHARE: the target VBN is mapped
   * - 2
     - NOT_MAPPED
     - RELEASE or SHARE: the (source) VBN is not mapped
   * - 3
     - POOL_FULL
     - MAP: no free block
   * - 4
     - TABLE_FULL
     - MAP or SHARE: too few free table nodes for the path
   * - 5
     - ALREADY_OWNER
     - SHARE: the target host already owns the block, the source host included
   * - 6
     - TAGS_FULL
     - SHARE of a private block: all 64 shared tags are in use

A command that fails changes nothing. Where several errors apply, the first
in this order is returned. MAP: ALREADY_MAPPED, POOL_FULL, TABLE_FULL. SHARE:
NOT_MAPPED, ALREADY_OWNER, ALREADY_MAPPED, TAGS_FULL, TABLE_FULL.

Commands
~~~~~~~~

MAP (host, VBN)
   Allocates the lowest-numbered free block, makes the host its only owner and
   maps the VBN to it in the host's table. Missing interior and leaf nodes are
   allocated on the way, lowest-numbered free node first, the level-2 node
   before the leaf node.

SHARE (source host, source VBN, target host, target VBN, label)
   Finds the block by walking the source host's table and maps it into the
   target host's table at the target VBN. A private block gets a shared tag,
   the lowest-numbered free one, with the label, the block, and both members
   and their VBNs. A block that is already shared gets the target added to its
   tag as a member, and the label of the command is ignored. The response
   returns the block and the tag index.

RELEASE (host, VBN)
   Finds the block by walking the host's table and releases it from every
   owner: every owner's mapping is removed, each owner gets an invalidate, and
   once every owner has acknowledged, the block and its tag are freed and the
   response is sent with the owners that were invalidated. Table nodes that
   become empty are removed and freed (root nodes excepted).

QUERY (block)
   Returns the ownership entry of the block: owner vector, shared flag,
   releasing flag and tag index. A free block returns its block number, with
   every other field 0.

Response order
~~~~~~~~~~~~~~

The responses of MAP, SHARE, QUERY and failed RELEASE leave in command
order. The response of a successful RELEASE leaves when that release retires,
which is after its last acknowledgment. It can therefore leave after the
responses of later commands, and releases retire in any order. A block is
free for MAP from the cycle its RELEASE response is queued. The fabric
manager must take responses: while the 4-entry response queue is full, no
MAP, SHARE, QUERY or failed RELEASE ends, and no release retires.

Release
~~~~~~~

A successful RELEASE of block ``b`` runs these steps. The specification
derives them.

1. Every owner's leaf entry of ``b`` is cleared, and every node that is left
   empty is unlinked from its parent (roots stay).
2. The command engine waits until every lookup, queued miss and walk that was
   in flight at the end of step 1 has finished, with its cache fills.
3. The walk-cache entries of ``b`` for every owner, and every pointer-cache
   entry that names an unlinked node, are invalidated. Walk-cache fills still
   queued are dropped.
4. The engine waits until every lookup, queued miss and walk in flight at the
   end of step 3 has finished, however it started, and until no response
   queue of an owner holds ``b``. The unlinked nodes are then freed.
5. A tracker entry is taken, its generation bit toggles, and an invalidate
   (``b``, entry, generation) is queued for each owner in the next cycle. The
   step waits until every owner's 4-entry invalidate queue has a free slot.
   The next command is taken only after this step.
6. Each owner acknowledges with the identifier it got. When every owner has
   acknowledged, the release is complete. Complete releases retire oldest
   first, one every 5 to 8 cycles: the ownership entry and the tag are
   cleared in memory, then ``b`` is returned to the allocator, and then the
   response is queued.

While a release waits for acknowledgments, QUERY of ``b`` returns its owners
with the releasing flag set, and MAP cannot be given ``b``.

Acknowledgments
~~~~~~~~~~~~~~~

A host must acknowledge every invalidate exactly once, 1 to 1,024 cycles
after the edge that takes it, and must stop using the block before it
acknowledges. Up to eight acknowledgments, one a host, are taken in one
cycle. An acknowledgment
counts when its entry is waiting, its generation bit equals the entry's, and
the entry still waits for that host. Any other acknowledgment (an idle entry,
another generation, a host not invalidated or already counted) is dropped and
adds one to ``ACK_DROPPED``. An entry is not taken again until 1,025 to
2,048 cycles after its previous use began, so a reused entry always
carries the other generation while an acknowledgment of its previous use can
still arrive. A duplicate sent within 1,024 cycles of its invalidate is
therefore always dropped. One sent later can match a later use of its entry
and count for that release. With 32 entries, a RELEASE waits at step 5 while
every entry is waiting or held.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two hosts' requests in one cycle
     - both are accepted if each port has room; the lookup serves them in
       round-robin order
   * - requests of one host for one VBN
     - independent; each gets a response, any order
   * - a request and a MAP, SHARE or RELEASE of its VBN or block
     - see Translation during table changes
   * - two MAPs of one (host, VBN)
     - the second gets ALREADY_MAPPED
   * - a MAP after a RELEASE of another block in the same bitmap or ownership
       row
     - both take effect. A block freed by a release is given out only after
       its ownership entry is clear in memory
   * - two releases retiring in consecutive cycles in one memory row
     - both take effect
   * - a SHARE of a block whose release is waiting for acknowledgments
     - NOT_MAPPED, because step 1 has cleared every member's mapping
   * - a second RELEASE of a (host, VBN) whose release is waiting
     - NOT_MAPPED
   * - a SHARE to a host that already owns the block, at any VBN
     - ALREADY_OWNER, nothing changes
   * - acknowledgments of one entry from several hosts in one cycle
     - all count
   * - a duplicate or late acknowledgment
     - dropped and counted
   * - an acknowledgment in the cycle its entry retires or is reallocated
     - judged against the entry as it was before that edge
   * - invalidates of several releases for one host
     - queued in release order
   * - an APB write while a configuration copy is in flight
     - the write lands in the APB registers, and one more full copy follows

Registers
---------

The registers are in the ``apb_clk`` domain. Accesses take no wait states.
An access to an address not listed returns ``PSLVERR`` high and writes
nothing. A write to a read-only register returns ``PSLVERR`` high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 0x10 h
     - ``HOST_CTRL[h]``
     - RW
     - 0
     - bit 0 enable. Other bits read 0
   * - 0x004 + 0x10 h
     - ``HOST_WINDOW[h]``
     - RW
     - 0x0FFF0000
     - bits 11:0 first VBN, bits 27:16 last VBN. Other bits read 0
   * - 0x100
     - ``STATUS``
     - RO
     - 0; bit 0 then reads 1 until the defaults are in the core copy
     - bit 0 copy pending (an APB write, or the defaults after an APB
       reset, not yet in the core copy), bit 1 core ready (the core has a
       copy since its last reset)
   * - 0x104
     - ``ACK_DROPPED``
     - RO
     - 0
     - bits 15:0 count of dropped acknowledgments, wraps
   * - 0x108
     - ``RELEASES_DONE``
     - RO
     - 0
     - bits 15:0 count of retired releases, wraps
   * - 0x10C
     - ``NODE_READS``
     - RO
     - 0
     - count of node-store reads made by walks, wraps at 2^32
   * - 0x110
     - ``PEAK_NODE_READS``
     - RO
     - 0
     - bits 2:0 most node-store reads made by walks in one cycle since the
       core reset (0 to 4)

A window whose first VBN is above its last VBN contains no block, so every
request of an enabled host gets status 2.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works from a copy of all eight hosts' enable and window (200 bits).
After every APB write to a ``HOST_*`` register, the whole copy is carried
across in one handshake, so a request always sees one consistent set of
settings. A request sees a write once ``STATUS`` bit 0 reads 0 after it.
The core's counters are carried back to ``ACK_DROPPED``, ``RELEASES_DONE``,
``NODE_READS``, ``PEAK_NODE_READS`` and ``STATUS`` bit 1 in the same way,
continuously. At the rated clocks a status word is sent every 6
``apb_clk`` cycles and lands about 3 cycles after it is sent, so a new
count is read back at most 11 ``apb_clk`` cycles after the core makes it,
the 2-cycle read included. The four counters and bit 1 read 0 from at
most 4 ``apb_clk`` cycles after a core reset acts until the core has a copy
again.

Resets
------

Each reset pin is synchronized by two flops of its own clock, so a reset
needs its clock running while it is asserted, for at least 4 cycles of that
clock. With ``scan_mode`` high the pins act directly.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - every core register is cleared: queues, walks, caches, tracker,
       counters and the core copy. Host, fabric-manager and invalidate
       outputs go low within 3 cycles. Ready outputs go low one edge
       earlier, so no port takes a transfer at the edge at which the reset
       clears it
   * - after ``core_rst_n`` rises
     - every row of the ten memories is cleared (256 cycles). The APB side
       sends its copy again in full. The host and fabric-manager ports stay
       not ready until both have ended
   * - the first 1,024 cycles after ``core_rst_n`` rises
     - no tracker entry is taken, so a RELEASE that reaches step 5 waits.
       Acknowledgments of invalidates sent before the reset find idle entries
       and are dropped and counted
   * - ``apb_rst_n`` low
     - the APB registers return to their reset values and ``apb_pready`` is
       low. The core keeps its copy and keeps translating with it
   * - after ``apb_rst_n`` rises
     - the defaults (every host disabled) are carried to the core as a full
       copy, after which every request gets status 1. ``STATUS`` bit 0 reads
       1 until that copy is in the core copy
   * - either reset during a copy
     - the copy is started again from the start, and the core takes exactly
       one whole copy for each completed handshake

A core reset empties the tables and the ownership records, so the system
must treat it as the loss of every mapping. Before it sends the first MAP
after a core reset, the fabric manager must make sure that every host has
discarded every translation and invalidate it holds from before the reset.
Otherwise a block that a host still uses could be given to another host.

Scan
----

The 16 chains are stitched in the layout. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``apb_clk``. In shift (``scan_mode`` and
``scan_en`` high) both clocks run at 100 MHz. The chains are described in
the integration notes.
