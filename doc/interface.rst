Herringbone gateway interface
=============================

This document lists what you see at the gateway's pins and registers. The behaviour behind them is in the specification.

Top-level ports
---------------

Lane ``i`` uses bits ``i`` of the one-bit signals and bits ``4i+3:4i`` of the data buses. Every RGMII port runs at 1 Gb/s with the PHY's receive internal delay on and its transmit internal delay off.

=================== ====== ====== ======= ===============================================
Port                Width  Dir    Bank    Function
=================== ====== ====== ======= ===============================================
osc_clk             1      in     0       25 MHz oscillator, PLL A and PLL B reference
client_rxc          4      in     6, 7    client PHY receive clocks
client_rx_ctl       4      in     6, 7
client_rxd          16     in     6, 7
client_txc          4      out    6, 7    transmit clock, 90 degrees after the data
client_tx_ctl       4      out    6, 7
client_txd          16     out    6, 7
client_mdc          1      out    6, 7    management clock of the client PHYs
client_mdio         1      inout  6, 7
client_phy_reset_n  1      out    6, 7
client_phy_int_n    1      in     6, 7
venue_rxc           4      in     2, 3    venue PHY receive clocks
venue_rx_ctl        4      in     2, 3
venue_rxd           16     in     2, 3
venue_txc           4      out    2, 3
venue_tx_ctl        4      out    2, 3
venue_txd           16     out    2, 3
feed_rxc            1      in     3       feed PHY receive clock, into PLL C
feed_rx_ctl         1      in     3
feed_rxd            4      in     3
venue_mdc           1      out    2, 3    shared by the venue and feed PHYs
venue_mdio          1      inout  2, 3
venue_phy_reset_n   1      out    2, 3
venue_phy_int_n     1      in     2, 3
sdram_clk           1      out    0, 1
sdram_cke           1      out    0, 1
sdram_cs_n          1      out    0, 1
sdram_ras_n         1      out    0, 1
sdram_cas_n         1      out    0, 1
sdram_we_n          1      out    0, 1
sdram_ba            2      out    0, 1
sdram_a             13     out    0, 1
sdram_dqm           4      out    0, 1
sdram_dq            32     inout  0, 1
usb_clk             1      in     1       100 MHz bridge clock
usb_data            32     inout  0, 1
usb_be              4      inout  0, 1
usb_txe_n           1      in     0, 1    low when the bridge can take a word
usb_rxf_n           1      in     0, 1    low when the bridge has a word
usb_wr_n            1      out    0, 1
usb_rd_n            1      out    0, 1
usb_oe_n            1      out    0, 1
usb_reset_n         1      out    4
usb_wakeup_n        1      out    4
usb_gpio            2      inout  4
status_led          4      out    4       see Status outputs
=================== ====== ====== ======= ===============================================

``usb_wakeup_n`` is held high and ``usb_gpio`` is left undriven (high impedance).

Status outputs
~~~~~~~~~~~~~~

Each bit of ``status_led`` is high while its condition holds.

=== ==============================================
Bit Condition
=== ==============================================
0   PLL A and PLL B locked
1   PLL C locked and the table not stale
2   any lane in fault
3   the watchdog lapsed
=== ==============================================

Banks 2, 3, 6 and 7 run at 2.5 V with LVCMOS25, banks 0, 1 and 4 at 3.3 V with LVCMOS33. The site of every port is in ``constraints/herringbone.lpf``.

Bridge packets
--------------

The bridge is a 32-bit synchronous FIFO on ``usb_clk``. Every transfer is one 32-bit word with all four byte enables set. The host sends commands and the gateway answers reads in the order it received them.

Host to gateway:

============ ==================================================== ==================
Word         Bits                                                 Meaning
============ ==================================================== ==================
command      31:28 opcode, 27:16 tag, 15:0 register word address  opcode 1 write, 2 read
data         31:0                                                 write only
============ ==================================================== ==================

A write is two words, a read one. A word with any other opcode is discarded and counted in ``BRIDGE_ERRORS``.

Gateway to host:

============ ==================================================== ==================
Word         Bits                                                 Meaning
============ ==================================================== ==================
response     31:28 0xA, 27:16 tag, 15:0 address                   read response header
data         31:0                                                 read data
============ ==================================================== ==================

============ ==================================================== ==================
Word         Bits                                                 Meaning
============ ==================================================== ==================
journal      31:28 0xB, 27:12 zero, 11:0 record count (1 to 32)   journal packet header
record       31:0                                                 four words a record, bits 127:96 first
============ ==================================================== ==================

A journal packet is a header and four words for each record, in the format of the specification's Journal section. A packet starts only when no read response waits and no command word can be read, and it then runs to its last word, so a response waits at most for one packet (129 words). A packet cut by a reset of the SDRAM side is completed with records whose four words are all 0xFFFFFFFF, and after a reset of the bridge side the gateway sends nothing before the next header.

Register map
------------

Addresses are 32-bit word addresses. Reserved bits, and offsets that a block below does not assign, read as zero. A read outside every block is not answered, returns 0xDEADBEEF and counts in ``BUS_ERRORS``. Access: RO read only, RW read and write, WO write only (reads return zero), W1 write one to act.

Global block
~~~~~~~~~~~~

======= ================= ====== ==============================================================
Address Name              Access Bits
======= ================= ====== ==============================================================
0x0000  ID                RO     0x48425054
0x0001  VERSION           RO     release number
0x0002  STATUS            RO     0 PLL A lock, 1 PLL B lock, 2 PLL C lock, 7:4 lane fault, 8 watchdog lapsed, 9 feed stale, 10 credit alarm
0x0003  CONTROL           W1     3:0 rearm lane, 4 rearm watchdog, 5 clear feed stale
0x0004  HEARTBEAT         WO     any write restarts the watchdog
0x0005  WATCHDOG_TIMEOUT  RW     lapse time in microseconds, 0 disables the watchdog
0x0006  SCRATCH           RW
0x0007  TIME              RO     ``core_clk`` time stamp, low 32 bits
0x0008  BRIDGE_ERRORS     RO     discarded bridge words
0x0009  BUS_ERRORS        RO     unanswered register reads
======= ================= ====== ==============================================================

Feed block
~~~~~~~~~~

======= ================= ====== ==============================================================
Address Name              Access Bits
======= ================= ====== ==============================================================
0x0100  FEED_PORT         RW     15:0 UDP destination port
0x0101  FEED_SILENCE      RW     silence time in microseconds, 0 disables the timer
0x0102  FEED_SEQUENCE     RO     last sequence number taken
0x0103  FEED_STALE        RO     0 stale, 1 link lost, 2 sequence gap, 3 silence
0x0104  FEED_DATAGRAMS    RO     datagrams taken
0x0105  FEED_DROPPED      RO     datagrams dropped
======= ================= ====== ==============================================================

Instrument access
~~~~~~~~~~~~~~~~~

======= ================= ====== ==============================================================
Address Name              Access Bits
======= ================= ====== ==============================================================
0x0200  INST_INDEX        RW     12:0 entry
0x0201  INST_HOST_LOW     RW     host columns, bits 31:0 of the entry
0x0202  INST_HOST_HIGH    RW     host columns, bits 63:32 of the entry
0x0203  INST_COMMAND      W1     0 write host columns, 1 read entry
0x0204  INST_READ_BID     RO     bid from the last read
0x0205  INST_READ_ASK     RO     ask from the last read
0x0206  INST_READ_LOW     RO     host columns 31:0 from the last read
0x0207  INST_READ_HIGH    RO     host columns 63:32 from the last read
0x0208  INST_STATUS       RO     0 busy
======= ================= ====== ==============================================================

Credit access
~~~~~~~~~~~~~

======= ==================== ====== ===================================================================
Address Name                 Access Bits
======= ==================== ====== ===================================================================
0x0300  CREDIT_ACCOUNT       RW     10:0 account
0x0301  CREDIT_LIMIT         RW     limit, or signed change of limit for the add command
0x0302  CREDIT_OPEN          RW     open notional for the write command
0x0303  CREDIT_FILLED        RW     filled notional for the write command
0x0304  CREDIT_COMMAND       W1     1:0 operation: 0 read, 1 write record, 2 add to limit, 3 clear lock
0x0305  CREDIT_STATUS        RO     0 busy, 1 locked, 2 corrected, 3 uncorrectable
0x0308  CREDIT_READ_LIMIT    RO
0x0309  CREDIT_READ_OPEN     RO
0x030A  CREDIT_READ_FILLED   RO
0x030B  CREDIT_READ_HEADROOM RO     signed
0x030C  CREDIT_ALARM         RO     15:0 account of the last uncorrectable error, 31 set if any
======= ==================== ====== ===================================================================

Journal block
~~~~~~~~~~~~~

======= ================= ====== ==============================================================
Address Name              Access Bits
======= ================= ====== ==============================================================
0x0400  JOURNAL_CONTROL   RW     0 drain enable (reset 1)
0x0401  JOURNAL_FILL      RO     records in the ring not yet read out by the drain
0x0402  JOURNAL_LOST      RO     records not journaled: no room, or replaced while waiting
0x0403  JOURNAL_REFUSED   RO     reservations refused (an order that passes every other check gets code 15)
0x0404  JOURNAL_STATUS    RO     0 SDRAM initialized, 1 record FIFO accepting
======= ================= ====== ==============================================================

Wait for ``JOURNAL_STATUS`` bit 0 before you enable the lanes. Until then records collect in the on-chip FIFO, and orders are neutered with code 15 once it holds 493.

Lane blocks
~~~~~~~~~~~

Lane ``i`` occupies 0x1000 + 0x1000 * i to 0x1FFF + 0x1000 * i. Offsets below are within the block.

======= ================= ====== ==============================================================
Offset  Name              Access Bits
======= ================= ====== ==============================================================
0x000   LANE_CONTROL      RW     0 enable order checking (a disabled lane neuters every order with code 14)
0x001   FRAMING           RW     2:0 length offset, 3 length two bytes, 4 length little-endian, 10:8 type offset, 11 type two bytes, 12 type little-endian, 23:16 signed length adjustment
0x002   LAYOUT_STATUS     RO     3:0 entry of the last commit, 7:4 reason, 0 accepted
0x003   HASH_KEY0         RW     open-order hash key K0
0x004   HASH_KEY1         RW     open-order hash key K1
0x005   SLICE_100MS       RW     slice length in ``core_clk`` cycles, reset 1,125,000, at least 64
0x006   SLICE_1S          RW     slice length in ``core_clk`` cycles, reset 11,250,000, at least 64
0x010   COUNT_FRAMES      RO     frames received on the client port
0x011   COUNT_PASSED      RO     orders passed
0x012   COUNT_NEUTERED    RO     orders neutered
0x013   COUNT_SCRUBBED    RO     frames scrubbed
0x014   COUNT_STOMPED     RO     frames stomped
0x015   COUNT_LATE        RO     decisions late at playout
0x016   COUNT_UNEXPECTED  RO     execution messages that met no entry
0x017   COUNT_REFUSED     RO     orders refused for open-order space
0x018   COUNT_CROWDED     RO     checks that came less than 9 cycles after the one before, neutered with code 17
0x019   COUNT_SUPPRESSED  RO     frames of either direction not sent because they followed the frame before too closely (specification, Frame spacing)
0x100   LAYOUT            RW     16 entries of 8 words, entry ``e`` at 0x100 + 8e
0x200   SESSION           RW     16 entries of 8 words, session ``s`` at 0x200 + 8s
======= ================= ====== ==============================================================

Layout entry words:

==== ============================================================================================
Word Bits
==== ============================================================================================
0    15:0 type value, 19:16 class (0 pass, 1 new order, 2 replace, 3 cancel, 4 forbidden, 5 acknowledge, 6 fill, 7 cancelled, 8 rejected), 31 valid (RO)
1    7:0 message length
2    account 7:0 offset, 10:8 width less one, 11 little-endian; instrument 23:16 offset, 26:24 width less one, 27 little-endian
3    quantity 7:0 offset, 10:8 width less one, 11 little-endian; price 23:16 offset, 26:24 width less one, 27 little-endian
4    side 7:0 offset, 15:8 buy value, 23:16 sell value; token 31:24 offset
5    token 3:0 width less one, 4 little-endian; 15:8 leading compensation offset; 23:16 trailing compensation offset (0xFF none)
6    fill fields for execution classes: 7:0 fill quantity offset, 15:8 fill price offset (4 bytes each, big-endian)
7    WO: any write commits the entry, which the loader then accepts or rejects
==== ============================================================================================

Writing words 0 to 6 invalidates the entry until the next commit.

Session entry words:

==== ============================================================================================
Word Bits
==== ============================================================================================
0    client IPv4 address
1    venue IPv4 address
2    31:16 client TCP port, 15:0 venue TCP port
3    0 valid
4    client-to-venue next sequence (write loads it)
5    venue-to-client next sequence (write loads it)
6    31:16 1 s limit, 15:0 100 ms limit, 0 disables
7    RO 0 client sequence known, 1 venue sequence known, 2 return path unframed (unknown type, length mismatch, IP fragment or client class)
==== ============================================================================================

Port blocks
~~~~~~~~~~~

Port ``p`` (0 to 3 client, 4 to 7 venue, 8 feed) occupies 0x8000 + 0x10 * p.

======= ================= ====== ==============================================================
Offset  Name              Access Bits
======= ================= ====== ==============================================================
0x0     PORT_STATUS       RO     0 link up, 1 receive clock present
0x1     PORT_FRAMES       RO     frames received with a good FCS
0x2     PORT_FCS_ERRORS   RO     frames received with a bad FCS or RX_ER
0x3     PORT_TX_FRAMES    RO     frames sent
0x4     PORT_TX_STOMPED   RO     frames sent stomped
======= ================= ====== ==============================================================

Requests that meet
------------------

=============================================================== ============================================================
Requests                                                        Outcome
=============================================================== ============================================================
two lanes, a fill, an undo and a host update on one account      applied in wheel slot order, each seeing every earlier result
a lane read and a feed or host write on one instrument entry     the read returns the written data (same cycle or later)
an open-order insert and an execution message on one set        applied in the order they reach the table, the insert first when they arrive together
a host write to a layout or session entry during traffic         takes effect at the next frame start of that lane
a host write to the credit table during traffic                  takes the host slot of the wheel, ordered like any request
=============================================================== ============================================================
