.. ============================================================================
.. interface.rst  Ports, formats and behaviour seen at the pins
.. ============================================================================

=====================================
CARLOW-LPM interface specification
=====================================

1. Design
=========

CARLOW-LPM is the longest-prefix-match engine of a leaf switch. Each of its
``PIPES`` ingress pipes (8 in this design) sends one 96-bit request per cycle of
``clk`` (720 ps) and receives one 96-bit response exactly 37 cycles later. A
lookup walks a stride-4 tree bitmap held in the pipe's own partition and
returns a 16-bit next-hop index. Tables are loaded through in-band
configuration packets on pipe 0 and are broadcast to every partition, so all
partitions hold the same tables. There is no backpressure and no response is
ever reordered or dropped, except across a reset.

The block is the top level ``carlow_lpm`` with ``PIPES`` copies of the
hardened partition ``lpm_partition``. Pipe ``p`` is served by partition ``p``.
Section 2 gives the top level's ports, which are the block's interface to the
chip. Section 9 gives the partition's ports, which matter to integration and to
the partition's own timing views.

2. Top-level ports
==================

The top level has the ports listed below. Pipe ``p`` uses bits
``[96p+95:96p]`` of ``req`` and ``rsp``. Scan ports are present in the RTL and
are connected by the layout flow; in the RTL ``scan_out`` is driven low.

.. table:: Ports of carlow_lpm

   =============  =========  ==================================  =================================
   Port           Direction  Width                               Description
   =============  =========  ==================================  =================================
   ``clk``        input      1                                   Functional clock, 720 ps
   ``rst_n``      input      1                                   Asynchronous reset, active low
   ``req``        input      PIPES x 96                          Requests, one per pipe per cycle
   ``rsp``        output     PIPES x 96                          Responses, one per pipe per cycle
   ``scan_en``    input      1                                   Scan shift enable
   ``test_mode``  input      1                                   Test mode, holds clock gates open
   ``scan_in``    input      PIPES x 22 + 12                     Scan chain inputs
   ``scan_out``   output     PIPES x 22 + 12                     Scan chain outputs
   =============  =========  ==================================  =================================

Scan chain ``22p + k`` (``k`` = 0 to 21) belongs to partition ``p``, and chains
``22 PIPES`` to ``22 PIPES + 11`` belong to the top level.

3. Request format
=================

Every request has the layout below. A request with ``valid`` low is an idle
slot.

.. table:: Request fields

   =====  =======  ==================================
   Bits   Field    Description
   =====  =======  ==================================
   95     valid    The slot carries a request
   94:92  type     Request type, see the next table
   91:78  tag      Returned unchanged in the response
   77:0   payload  Depends on the type
   =====  =======  ==================================

The request types and their payloads are listed below. Bits that a type does
not use are ignored.

.. table:: Request types

   ====  =============  ==================================================================================
   Code  Name           Payload
   ====  =============  ==================================================================================
   0     ``LOOKUP``     ``[39:0]`` key, the VRF in ``[39:32]`` ahead of the IPv4 destination in ``[31:0]``
   1     ``CFG_DATA``   ``[63:0]`` low half of a table word
   2     ``CFG_WRITE``  ``[63:0]`` high half, ``[75:64]`` word address, ``[77:76]`` table
   3     ``CFG_READ``   ``[75:64]`` word address, ``[77:76]`` table, ``[0]`` half
   4-7   unused         Answered with status ``REJECTED``
   ====  =============  ==================================================================================

``CFG_READ`` returns bits ``[63:0]`` of the addressed word when ``half`` is 0
and bits ``[127:64]`` when it is 1.

4. Response format
==================

Every response has the layout below. The response to an idle slot is all zero,
and a response is never given without a request.

.. table:: Response fields

   =====  ========  ===================================================================================
   Bits   Field     Description
   =====  ========  ===================================================================================
   95     valid     Copy of the request's ``valid``
   94:92  type      Copy of the request's ``type``
   91:78  tag       Copy of the request's ``tag``
   77:74  status    Outcome, see the next table
   73:64  reserved  Zero
   63:0   data      Next hop in ``[15:0]`` for a lookup hit, read data for ``CFG_READ``, otherwise zero
   =====  ========  ===================================================================================

The status codes are listed below. Codes 6 to 15 are never returned. Data is
zero for every status other than ``OK``.

.. table:: Status codes

   ====  ================  ==================================================================
   Code  Name              Meaning
   ====  ================  ==================================================================
   0     ``OK``            Lookup hit, configuration beat taken, or read done
   1     ``MISS``          Lookup found no matching prefix
   2     ``PARITY_ERROR``  Lookup read a node with bad parity
   3     ``TABLE_ERROR``   Lookup met an unowned bank or a base add that carried out
   4     ``BUSY``          ``CFG_WRITE`` refused for lack of a queue credit or a quiet period
   5     ``REJECTED``      Malformed or misplaced request, nothing changed
   ====  ================  ==================================================================

5. Tables
=========

5.1 Table words
---------------

A configuration write carries one whole 128-bit word, ``{high half, low
half}``, and names one of the tables below by its 2-bit table code. An address
that does not exist is rejected (section 7.2).

.. table:: Tables

   ====  ============  =====================================  =======================================================
   Code  Table         Valid word addresses                   Word
   ====  ============  =====================================  =======================================================
   0     Node memory   ``{bank, row}``, bank 0 to 11          Two nodes, half 0 in ``[63:0]``, half 1 in ``[127:64]``
   1     Result array  0 to 1023, ``{macro[1:0], row[7:0]}``  Eight next hops, slot ``k`` in ``[16k+15:16k]``
   2     Registers     0 and 1                                Address 0 stage-to-bank map, address 1 root pointer
   3     none          none                                   Always rejected
   ====  ============  =====================================  =======================================================

5.2 Node
--------

A node is 64 bits wide and has the fields below. Parity is odd, so a word of
all zeros or all ones fails the check.

.. table:: Node fields

   =====  ===============  ===========================================
   Bits   Field            Description
   =====  ===============  ===========================================
   14:0   internal bitmap  Prefixes of length 0 to 3 inside the stride
   30:15  external bitmap  One bit for each of the 16 children
   43:31  child base       Node pointer of the first child
   56:44  result base      Result index of the first result
   62:57  reserved         Ignored by lookups, written and read back
   63     parity           Set so that the XOR of all 64 bits is 1
   =====  ===============  ===========================================

A node pointer is 13 bits, ``{bank[3:0], row[7:0], half}``. A result index is
13 bits, ``{macro[1:0], row[7:0], slot[2:0]}``.

5.3 Registers
-------------

The two registers are listed below. Register bits not named here are ignored on
a write and read as zero.

.. table:: Registers

   =======  =================  ====  =============================  ===============================================
   Address  Register           Bits  Reset value                    Description
   =======  =================  ====  =============================  ===============================================
   0        Stage-to-bank map  47:0  every bank unowned (all ones)  Bits ``[4b+3:4b]`` give the owner of bank ``b``
   1        Root pointer       12:0  0                              Node pointer of the root node
   =======  =================  ====  =============================  ===============================================

An owner value of 0 to 9 gives the bank to that stage. Values 10 to 15 leave
the bank unowned, and no lookup can read it. Owner values read back as
written.

6. Lookup
=========

6.1 Walk
--------

A lookup walks ten stages, one for each nibble of the 40-bit key, most
significant nibble first. Stage ``s`` uses nibble ``n = key[39-4s:36-4s]`` and
the node that the previous stage pointed to. Stage 0 starts at the root
pointer. Each stage takes these steps in order.

1. If the node's parity is bad, the walk ends with ``PARITY_ERROR``.
2. The internal bitmap holds the prefix of length ``L`` and value ``v`` (the top
   ``L`` bits of ``n``) at bit ``2^L - 1 + v``. The longest set bit among the
   four candidates for ``n`` is the stage's match. If there is one, the best
   match becomes the result base plus the number of set internal bits below the
   matched bit.
3. If external bit ``n`` is clear, the walk ends. Otherwise the next node is the
   child base plus the number of set external bits below bit ``n``.
4. In stage 9 a set external bit ``n`` is a full 40-bit match. The best match
   becomes the child base plus the number of set external bits below bit
   ``n``, which overrides any internal match of stage 9, and the walk ends.

Each add of a stage is made whenever its bitmap bit is set, the internal one
included in stage 9, and an add whose 13-bit sum carries out ends the walk with
``TABLE_ERROR``. So does a node pointer (the root, or a next node) whose bank is
not owned by the stage that must read it, banks 12 to 15 included.

6.2 Result
----------

When the walk ends without an error and a best match exists, the result array
is read at the best-match index and the response returns ``OK`` with the
16-bit next hop. With no best match the response returns ``MISS``. A walk that
ends early passes through the remaining stages unchanged, so the latency stays
37 cycles.

7. Configuration
================

7.1 Packets
-----------

Configuration requests are accepted on pipe 0 only. A table write is a packet
of two beats. ``CFG_DATA`` loads the low half into the top's decoder, and the
following ``CFG_WRITE`` supplies the high half, the table and the address. The
decoder then broadcasts the whole word to every partition. ``CFG_READ`` travels
down partition 0's own pipeline and returns 64 bits of partition 0's copy. Every
configuration beat gets one response at the fixed latency, whose status tells
whether it was taken.

7.2 Decoder outcomes
--------------------

The decoder holds one low half at a time. ``CFG_DATA`` loads it, and a later
``CFG_DATA`` replaces it. A ``CFG_WRITE`` answered ``OK`` or ``REJECTED``
consumes it, while a ``CFG_WRITE`` answered ``BUSY`` keeps it. A write refused
with ``BUSY`` can therefore be repeated with its ``CFG_WRITE`` beat alone, and
may also be repeated with both beats. The repeated ``CFG_WRITE`` supplies the
high half, the table and the address again, because the decoder keeps nothing
of the refused beat. A reset clears the low half (section 8).

The decoder answers each configuration beat on pipe 0 as shown below, checking
the rows from top to bottom. The last column gives the loaded low half after
the beat.

.. table:: Decoder outcomes on pipe 0

   =============  ======================================================================================  ============  ==========================
   Beat           Condition                                                                               Status        Low half after the beat
   =============  ======================================================================================  ============  ==========================
   ``CFG_DATA``   always                                                                                  ``OK``        the beat's own
   ``CFG_WRITE``  no low half loaded                                                                      ``REJECTED``  none
   ``CFG_WRITE``  address does not exist (section 5.1)                                                    ``REJECTED``  consumed
   ``CFG_WRITE``  some partition has no queue credit                                                      ``BUSY``      kept
   ``CFG_WRITE``  map write while a credit is out, or captured 1 to 36 cycles after a taken ``CFG_READ``  ``BUSY``      kept
   ``CFG_WRITE``  otherwise, taken and broadcast                                                          ``OK``        consumed
   ``CFG_READ``   address does not exist                                                                  ``REJECTED``  unchanged
   ``CFG_READ``   otherwise, read in partition 0                                                          ``OK``        unchanged
   =============  ======================================================================================  ============  ==========================

A configuration beat on any other pipe, and a request of an unused type on any
pipe, is answered ``REJECTED`` and changes nothing. A lookup on pipe 0 is served
like a lookup on any other pipe and leaves the low half as it is.

This rule holds from release 1.1. Release 1.0 differs only after ``BUSY``, as
the table below shows. Software that repeats every refused write with both
beats runs unchanged on both releases.

.. table:: Low half after BUSY by release

   =======  ==========================  ==============================================================
   Release  Low half after ``BUSY``     ``CFG_WRITE`` beat alone after ``BUSY``
   =======  ==========================  ==============================================================
   1.0      consumed                    ``REJECTED``, so the refused write is repeated with both beats
   1.1      kept                        Answered by the table above, with the kept low half
   =======  ==========================  ==============================================================

7.3 Write queue and credits
---------------------------

Each partition holds a queue of four writes, and the decoder keeps one credit
count for each partition, four at reset. A taken ``CFG_WRITE`` uses one credit
of every partition. The broadcast reaches the partitions of column ``c``
(pipes ``2c`` and ``2c+1``) ``c + 2`` cycles after the spine captures the
``CFG_WRITE``, and loads an entry there.

Each entry injects a write token into the first slot of its own pipe, entering
the partition at or after the load, that carries no ``LOOKUP`` and no executed
``CFG_READ``. An idle slot, a configuration beat or a rejected request all
qualify. Tokens are injected in queue order. In partition 0 the ``CFG_WRITE``
beat's own slot carries its token, because its entry and its slot arrive on the
same edge.

The token travels with its slot and writes the word where no lookup can
collide with it. The places are listed below.

.. table:: Where a token writes

   =========================  ===================================================================================================
   Target                     Write cycle
   =========================  ===================================================================================================
   Bank owned by stage ``s``  Stage ``s``'s access cycle, 3s + 2 to 3s + 3 cycles after the token's slot is captured by the spine
   Unowned bank               Stage 0's access cycle, 2 to 3 cycles after capture
   Register                   Stage 0's access cycle, effective from the following edge for all stages
   Result array               Result stage's access cycle, 33 to 34 cycles after capture
   =========================  ===================================================================================================

An entry is marked complete when its write is done. Entries retire strictly in
queue order, at most one in a cycle, and each retirement returns one credit to
the decoder. An entry retires 3s + 5 cycles after its token's slot is captured
by the spine, where ``s`` is the stage that owns the bank it writes (5 for an
unowned bank or a register, 36 for the result array), or one cycle after the
entry ahead of it, if that is later. A ``CFG_WRITE`` captured c + 2 or more
cycles after an entry of column ``c`` retires counts its credit. An entry is
reused only after it has retired. Every taken write therefore completes in
every partition, and no credit is lost.

7.4 Writes meeting requests
---------------------------

The outcomes where a write meets other requests on one address or resource are
listed below.

.. table:: Ordering outcomes

   =================================================  ============================================================================================================================================================================================================================================================================================================================================================
   Case                                               Outcome
   =================================================  ============================================================================================================================================================================================================================================================================================================================================================
   Lookup on any pipe against a write                 A lookup whose slot is ahead of the token sees the old word, a lookup behind it the new word, never a mixture within one word, while the word's bank keeps its owner
   Lookup on pipe 0 after a ``CFG_WRITE``             A lookup sent after the ``CFG_WRITE`` sees the new word
   Lookup on pipe ``p`` in column ``c`` at line rate  A lookup captured ``7 + c`` or more cycles after the ``CFG_WRITE`` sees the new word, when every seven consecutive slots of the pipe hold one without a lookup and writes come at most one in 14 cycles
   ``CFG_READ`` after ``CFG_WRITE`` on pipe 0         The read returns the new word, even on the next cycle
   Map write under traffic                            Takes effect in each partition at the end of its token's stage 0 access cycle (section 7.3), for all stages at once. Each stage checks the owner with the map of its own access cycle, so a lookup in flight whose next bank is no longer owned by the stage that reads it returns ``TABLE_ERROR``, and no lookup returns a word from a bank it did not read
   Write with every queue full                        ``BUSY``, the write is dropped and the low half kept (section 7.2)
   Pipe at 100 % lookup load                          Its partition injects no token, so its queue fills and later writes are ``BUSY`` until the pipe has idle slots
   Write to an unowned bank                           Written in stage 0's access cycle; readable by ``CFG_READ`` and usable once a map write assigns the bank
   Write or read of a missing address                 ``REJECTED``, no table changes, and a write consumes the low half (section 7.2)
   Two lookups on one bank in one cycle               Cannot occur, since each bank has one owner and each stage reads one node per cycle
   =================================================  ============================================================================================================================================================================================================================================================================================================================================================

Lookups that walk several nodes see each word as it stands when their slot
reaches that word's stage, so software that changes a path of several nodes
writes the new children before the parent that points to them.

8. Reset
========

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer and
a registered distribution of equal depth, so every register of the block that
has a reset sees it four edges after it is first sampled. The word copies of
the partitions' write queues have none, since they are never read while
their entry is free. The timing is given below, where
``E0`` is the first rising edge of ``clk`` at which the synchronizer samples
the new level of ``rst_n``.

.. table:: Reset timing

   ================================  =========================================================
   Event                             Edge or length
   ================================  =========================================================
   Minimum low time of ``rst_n``     2 cycles of ``clk``
   Registers cleared after a fall    ``E0 + 4``
   Block leaves reset after a rise   ``E0 + 4``, the first edge with normal updates
   First request taken after a rise  The request on ``req`` during the cycle before ``E0 + 4``
   First response after a rise       37 cycles after the first request taken
   ================================  =========================================================

From the edge that clears the registers, every request in flight is dropped and
gets no response, ``rsp`` is all zero until the first response after reset, and
requests on ``req`` are ignored until the block leaves reset. Reset empties
every write queue and restores four credits per partition, so a write taken
shortly before a reset may have completed in some partitions and not others and
must be repeated. Reset also clears the decoder's low half and the quiet period
of a ``CFG_READ``, so a write answered ``BUSY`` before the reset is repeated
with both beats, and a map write after the reset waits for no earlier read. The
stage-to-bank map and the root pointer return to their reset values (section
5.3), and the SRAM contents are kept. Software rewrites the two registers after
every reset.

9. Partition ports
==================

The partition ``lpm_partition`` has the ports below. Its ``rst_n`` is a
synchronous reset driven by a register of the top level.

.. table:: Ports of lpm_partition

   ===============  =========  =====  =============================================
   Port             Direction  Width  Description
   ===============  =========  =====  =============================================
   ``clk``          input      1      Functional clock
   ``rst_n``        input      1      Synchronous reset, active low
   ``req``          input      96     Request in the partition format (section 9.1)
   ``rsp``          output     96     Response (section 4)
   ``cfg_valid``    input      1      A broadcast write is present
   ``cfg_table``    input      2      Table code
   ``cfg_address``  input      12     Word address
   ``cfg_data``     input      128    Whole word
   ``cfg_done``     output     1      One pulse for each retired queue entry
   ``scan_en``      input      1      Scan shift enable
   ``test_mode``    input      1      Test mode
   ``scan_in``      input      22     Scan chain inputs
   ``scan_out``     output     22     Scan chain outputs
   ===============  =========  =====  =============================================

9.1 Partition request format
----------------------------

The partition's request has the layout of section 3 with one change made by
the top. For every request that is not a ``LOOKUP``, bits ``[63:60]`` carry the
decoder's verdict, which is the status that the partition returns. The
partition executes a ``LOOKUP``, and a ``CFG_READ`` whose verdict is 0. It
answers any other valid request with the verdict as status and zero data, and
such a slot may carry a write token.

9.2 Timing at the partition pins
--------------------------------

The partition samples ``req`` on the edge after the spine's second request
register, and drives ``rsp`` from its output register one edge before the
spine's response register. The request reaches the partition's output register
34 edges after it is sampled. A broadcast write on ``cfg_*`` loads a queue
entry on the edge at which it is sampled.

10. Clock gates and macro enables
=================================

The clock gates and the macro enables are not seen at the pins. They set the
clock and SRAM power, and the verification checks them. Each register group of
the partition has its own clock gate, which is open in the cycles listed below
and closed in every other cycle. The group's own registered reset holds its gate
open, and ``scan_en`` or ``test_mode`` hold every gate open.

.. table:: Clock gates of the partition

   ===============  ==========================================  ===========================================================================
   Gate             Registers                                   Open in a cycle in which
   ===============  ==========================================  ===========================================================================
   Input            Input register                              ``req`` carries a valid request, or the input register holds one
   Map, root        Stage-to-bank map, root pointer             A register token writes that register in stage 0's access cycle
   Stage ``s``      Access, node and next pointer registers     One of the stage's four slots holds a valid request or a token
   Result stage     Best-match, access and result registers     The slot from stage 9 or the best-match register holds a valid request or a
                                                                token, or the access or result register holds a valid request
   Output           Output register                             The result register or the output register holds a valid response
   Queue entry      Table, address and the four word copies     The entry is the free entry at the queue's tail and the queue is not full
   ===============  ==========================================  ===========================================================================

The four slots of stage ``s`` are the slot that enters it (the input
register's slot for stage 0, else the pointer register of stage ``s``), its
access register, its node register and the pointer register of stage
``s+1``, which it loads.

A node bank or result macro is enabled only in the access cycle of a slot that
reads or writes it, as listed below. An idle slot, a slot whose walk has ended,
a rejected request and a cycle in reset enable none.

.. table:: Macro enables

   ===============  ===============================================================================================
   Macro            Enabled in the access cycle of
   ===============  ===============================================================================================
   Node bank ``b``  A walking lookup whose next node lies in ``b``, in the stage that owns ``b``
                    A ``CFG_READ`` or token for a word of ``b``, in the stage that owns ``b``, or in stage 0 when no
                    stage owns ``b``
   Result macro     A lookup whose walk ended without an error and with a best match in that macro
                    A ``CFG_READ`` or token for a word of that macro
   ===============  ===============================================================================================

A cycle is quiet when ``rst_n`` has been high for the last 64 edges and no
valid request has been sampled in them, nor at a partition's own pins any
``cfg_valid``. Every slot and token has then left the partitions. In a quiet
cycle every gate but those of the queue's tail entry is closed, and no macro
is enabled.
