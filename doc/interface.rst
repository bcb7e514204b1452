=======================================
Stream security filter: interface specification
=======================================

This document gives what is seen at the ports and registers of ``ssf``, fully
enough to verify from. How the block works is in the SSF specification.

Every port is synchronous to the clock named in its table, sampled and launched
on the rising edge. Valid/ready pairs follow the AXI rules: a transfer happens
at an edge where both are high, a valid that is raised stays high with its
payload stable until the transfer, and ready may wait for valid.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_fab``
     - in
     - 1
     - fabric clock, 1.066 GHz
   * - ``rst_fab_n``
     - in
     - 1
     - fab reset, active low, asynchronous assertion
   * - ``clk_cfg``
     - in
     - 1
     - register port clock, 200 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - register port reset, active low
   * - ``tck``
     - in
     - 1
     - test clock, 50 MHz at most
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, needs no clock
   * - ``test_mode``
     - in
     - 1
     - 1 in the scan modes; 0 in function and BIST
   * - ``scan_en``
     - in
     - 1
     - 1 to shift the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chain ends; the outputs are 0 in the RTL and connected when the
       chains are stitched

AR and AW ingress (clk_fab, north)
----------------------------------

The AW port has the same signals with the prefix ``aw_``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ar_valid``, ``ar_ready``
     - in, out
     - 1
     - request handshake
   * - ``ar_addr``
     - in
     - 52
     - address
   * - ``ar_id``
     - in
     - 6
     - AXI ID
   * - ``ar_len``, ``ar_size``, ``ar_burst``
     - in
     - 8, 3, 2
     - burst shape, passed through
   * - ``ar_prot``, ``ar_cache``
     - in
     - 3, 4
     - attributes, overridable by the stream entry
   * - ``ar_sid``
     - in
     - 20
     - StreamID
   * - ``ar_ssid``, ``ar_ssidv``
     - in
     - 20, 1
     - SubstreamID and its valid bit

AR and AW results (clk_fab, south)
----------------------------------

The AW result port has the same signals with the prefix ``tu_aw_``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tu_ar_valid``, ``tu_ar_ready``
     - out, in
     - 1
     - result handshake
   * - ``tu_ar_addr``, ``tu_ar_id``, ``tu_ar_len``, ``tu_ar_size``,
       ``tu_ar_burst``, ``tu_ar_sid``, ``tu_ar_ssid``, ``tu_ar_ssidv``
     - out
     - as ingress
     - the request's fields, unchanged
   * - ``tu_ar_prot``, ``tu_ar_cache``
     - out
     - 3, 4
     - the request's attributes, or the entry's where it overrides them
   * - ``tu_ar_sec``
     - out
     - 2
     - security state from the entry (0 Non-secure, 1 Secure, 2 Realm,
       3 Root); 0 when faulted
   * - ``tu_ar_bypass``
     - out
     - 1
     - the stream bypasses translation; 0 when faulted
   * - ``tu_ar_ctx``
     - out
     - 20
     - context index from the entry; 0 when faulted
   * - ``tu_ar_fault``
     - out
     - 4
     - fault code, 0 for none (table below)

Walk read manager (clk_fab, west)
---------------------------------

An AXI4 read manager with 128-bit data. Only the signals below exist.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``wlk_arvalid``, ``wlk_arready``
     - out, in
     - 1
     - read address handshake
   * - ``wlk_araddr``
     - out
     - 52
     - 16-byte aligned address
   * - ``wlk_arid``
     - out
     - 3
     - tracker number; at most one read is outstanding for each ID
   * - ``wlk_arlen``, ``wlk_arsize``, ``wlk_arburst``
     - out
     - 8, 3, 2
     - always 0, 4 and 1 (one 16-byte INCR beat)
   * - ``wlk_arprot``, ``wlk_arcache``
     - out
     - 3, 4
     - from ``WALK_ATTR``
   * - ``wlk_rvalid``, ``wlk_rready``
     - in, out
     - 1
     - read data handshake; ``wlk_rready`` is high whenever the block is out
       of reset
   * - ``wlk_rdata``
     - in
     - 128
     - read data
   * - ``wlk_rid``
     - in
     - 3
     - ID of the read answered; returns may come in any order
   * - ``wlk_rresp``
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR; 1 (EXOKAY) is taken as OKAY
   * - ``wlk_rlast``
     - in
     - 1
     - ignored, every read is one beat

A beat whose ``wlk_rid`` has no read outstanding, or whose read has already
been answered, is taken and dropped. At most one read is issued every two
cycles.

Command port (clk_fab, west)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command handshake; one command is taken at a time
   * - ``cmd_data``
     - in
     - 128
     - command (format below)
   * - ``cmd_sync_valid``, ``cmd_sync_ready``
     - out, in
     - 1
     - sync completion handshake
   * - ``cmd_sync_tag``
     - out
     - 16
     - the completed sync's tag

.. list-table:: Command format
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode: 1 invalidate by StreamID, 2 invalidate all, 3 sync; other
       values do nothing
   * - 31:16
     - sync tag
   * - 83:64
     - StreamID of an invalidate by StreamID
   * - others
     - ignored

Register port (clk_cfg, east)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - request; raised with the fields below and held until ``reg_ack``
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - write enable, byte address (bits 1:0 ignored), write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge; rises with ``reg_rdata`` and ``reg_err`` valid, falls
       after ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - read data, 0 for a write or an error
   * - ``reg_err``
     - out
     - 1
     - the access was not performed because clk_fab was in reset

The four phases are: ``reg_req`` rises; ``reg_ack`` rises; ``reg_req`` falls;
``reg_ack`` falls. ``reg_req`` may rise again from the clk_cfg edge at which
``reg_ack`` is sampled low. An access takes about eight clk_cfg cycles.

Inside clk_fab, a read or a write takes seven clk_fab edges from the internal
request to the internal acknowledge: two synchronizer edges, the edge that
starts the access, three register file edges (address, word select, data) and
the edge that raises the acknowledge. At the specified periods, and with each
crossing within one clk_fab period, the acknowledge reaches the clk_cfg
synchronizer 5.6 to 8.5 ns after the clk_cfg edge that takes the request. It
is therefore first sampled by the third clk_cfg edge, counting that edge as
the first, and ``reg_ack`` of an access that is performed rises at the fifth:
the edge that takes the request, one edge while clk_fab works, two
synchronizer edges for the acknowledge, and the edge that raises ``reg_ack``.
``reg_rdata`` and ``reg_err`` change only at the clk_cfg edge where ``reg_ack``
rises, and hold their values until the next such edge; a cfg reset clears both
to 0.

TAP (tck, east)
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tms``, ``tdi``
     - in
     - 1
     - sampled on the rising edge of tck
   * - ``tdo``
     - out
     - 1
     - launched on the rising edge of tck; the chip's TAP multiplexer
       retimes it on the falling edge, as IEEE 1149.1 requires at the pin
   * - ``tdo_en``
     - out
     - 1
     - high in Shift-IR and Shift-DR

Fault codes
===========

Where several apply, the first in the table wins.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 15
     - DISABLED
     - ``CTRL.EN`` is 0 at the request's order check
   * - 3
     - WALK_SLVERR
     - a walk read of this StreamID was answered with SLVERR
   * - 4
     - WALK_DECERR
     - a walk read was answered with DECERR
   * - 2
     - L1_INVALID
     - the level-1 descriptor has V = 0
   * - 1
     - STE_INVALID
     - the stream table entry has V = 0
   * - 5
     - ABORT
     - the entry's abort bit is set
   * - 7
     - SUBSTREAM
     - ``ssidv`` is 1 and the entry's SubstreamID enable is 0
   * - 8
     - DENIED
     - an AR request with read deny set, or an AW request with write deny
   * - 6
     - REGION
     - no region ``r`` contains the address with bit ``r`` of the entry's
       region mask set
   * - 0
     - NONE
     -

A faulted result carries the request's own prot and cache. The bypass bit of
an entry does not skip any check, it is only passed to ``tu_*_bypass``. Region
mask bits at or above ``REGIONS`` allow nothing.

Region ``r`` contains the address when ``REGION_BASE_LO[r].EN`` is 1 and
base <= ``addr[51:12]`` <= limit. Only the first byte's address is compared.

Memory formats
==============

The stream table has two levels. The level-1 table holds 4,096 descriptors of
8 bytes at ``STRTAB_BASE``, indexed by ``sid[19:8]``. Each points to a level-2
table of 256 stream table entries of 16 bytes, indexed by ``sid[7:0]``.

.. list-table:: Level-1 descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - V, valid
   * - 51:12
     - L2PTR, level-2 table address bits 51:12
   * - others
     - ignored

.. list-table:: Stream table entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - V, valid
   * - 1
     - BYPASS
   * - 2
     - ABORT
   * - 5:4
     - SEC, security state
   * - 6
     - SSID_EN, SubstreamIDs allowed
   * - 7
     - PROT_OVR, use PROT in place of the request's
   * - 10:8
     - PROT
   * - 11
     - CACHE_OVR
   * - 15:12
     - CACHE
   * - 16
     - RD_DENY
   * - 17
     - WR_DENY
   * - 51:32
     - REGION_MASK, bit r allows region r
   * - 83:64
     - CTX, context index
   * - others
     - ignored

Registers
=========

Addresses are byte offsets. Reserved bits read 0 and ignore writes; an
address with no register reads 0 and ignores writes. Every register resets to
0 with ``rst_fab_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x55F0_0100 | ``REGIONS``
   * - 0x004
     - CTRL
     - RW
     - bit 0 EN: filter lookups (0 faults every request with DISABLED)
   * - 0x008
     - STATUS
     - RO
     - bit 0 INIT_DONE (first sweep ended), bit 1 CMD_BUSY (a command that
       was taken has not ended, and a sync ends when ``cmd_sync_ready`` takes
       its completion; within two clk_fab edges of a take or an end either
       value may be read), bit 2 BIST_BUSY
   * - 0x010
     - STRTAB_BASE_LO
     - RW
     - bits 31:12 level-1 table address bits 31:12
   * - 0x014
     - STRTAB_BASE_HI
     - RW
     - bits 19:0 level-1 table address bits 51:32
   * - 0x018
     - WALK_ATTR
     - RW
     - bits 2:0 ``wlk_arprot``, bits 7:4 ``wlk_arcache``; a walk read
       carries the value in effect before the clk_fab edge at which
       ``wlk_arvalid`` rises
   * - 0x020
     - ERR_INJECT
     - RW
     - bit 0 flip entry bit 37 of the next fill, bit 1 flip entry bits 37 and
       38, bit 2 flip bit 1 of the next filled 17-bit tag way, bit 3 flip its
       bits 1 and 2; where both bits of a pair are set the double flip is
       made; exactly one fill takes it, and the register then clears
   * - 0x024
     - ECC_STATUS
     - W1C
     - bit 0 entry error corrected, bit 1 entry double error, bit 2 tag error
       (a lookup read a set in which either tag way has an error, whether or
       not it hit)
   * - 0x100 + 16r
     - REGION_BASE_LO[r]
     - RW
     - bit 0 EN, bits 31:12 base address bits 31:12
   * - 0x104 + 16r
     - REGION_BASE_HI[r]
     - RW
     - bits 19:0 base address bits 51:32
   * - 0x108 + 16r
     - REGION_LIMIT_LO[r]
     - RW
     - bits 31:12 limit address bits 31:12
   * - 0x10C + 16r
     - REGION_LIMIT_HI[r]
     - RW
     - bits 19:0 limit address bits 51:32

``r`` runs from 0 to ``REGIONS`` - 1.

TAP instructions
================

The instruction register is 4 bits and captures 0b0001. Test-Logic-Reset
selects BYPASS. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0xF
     - BYPASS
     - 1 bit, captures 0
   * - 0x8
     - MBIST_CTRL
     - 1 bit, START; captures the current value, Update-DR writes it
   * - 0x9
     - MBIST_STATUS
     - 11 bits, read only: bit 0 BUSY, bit 1 DONE, bits 10:2 FAIL[8:0]
   * - others
     - BYPASS
     -

FAIL bits 0 to 3 are the data macros of banks 0 to 3, bits 4 to 7 their tag
macros and bit 8 the walk cache. DONE and FAIL are valid together. A block
level TAP has no boundary-scan cells, so EXTEST and SAMPLE are not provided.

A BIST is run by this procedure:

1. reset the TAP (``trst_n`` low with TMS at 1, or five TCK cycles with TMS at 1);
2. load MBIST_CTRL, shift in 0 and update, then shift in 1 and update;
3. wait 3,000 clk_fab cycles, which is enough when no command is in progress
   (a command in progress is finished first, and a sync can take up to the
   specification's sync bound);
4. load MBIST_STATUS and shift out 11 bits, repeating while DONE is 0: pass is
   DONE 1 with every FAIL 0;
5. load MBIST_CTRL and shift in 0, so that the next 1 starts a new run.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - what meets
     - outcome
   * - one StreamID on both ports in one cycle
     - both look up the same set; if it misses, both join one tracker; the
       order between the ports is free
   * - the same bank on both ports in one cycle
     - one waits one cycle; the one that waited last time wins; no result
       changes
   * - a lookup and a fill of its set
     - a lookup that reads the row before the fill's write misses and parks;
       the walk ends after the write, so its replay hits
   * - a lookup and an invalidate of its entry
     - a lookup that reads the row before the invalidate's write may hit the
       old entry; a sync issued after the invalidate completes only once that
       result has been taken by the TU
   * - a miss and a walk of its StreamID
     - it joins the walk; in the cycle that walk ends it takes the walk's
       outcome instead
   * - an invalidate and a walk of the same level-1 index
     - the walk is stale: it writes no walk cache row and fills nothing that
       its bank has not yet accepted; its requests replay after the
       invalidate and walk again if they miss
   * - a command and a BIST start
     - the command in progress finishes; BIST then runs; later commands wait
       for BIST to end
   * - a register write and traffic
     - each request uses the value present at its compare (regions) or its
       order check (``CTRL.EN``); for requests in flight either value is
       allowed
   * - BIST and traffic
     - new requests wait; requests already accepted leave with results as
       if BIST had not run; parked requests walk again after BIST
   * - a register access and ``rst_fab_n``
     - an access not yet acknowledged when the fab reset is seen is answered
       with ``reg_err`` 1 and ``reg_rdata`` 0, whether or not a write was
       applied; the register file is reset in any case
   * - a register access and ``rst_cfg_n``
     - the access is abandoned and ``reg_ack`` stays low; a write may or may
       not have been applied; a request still high when ``rst_cfg_n`` ends is
       taken as a new access
   * - a sync and traffic
     - requests accepted after the sync started may leave before or after
       ``cmd_sync_valid``
