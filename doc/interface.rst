Hawkhurst-SCE interface
=======================

This is what the block shows at its ports and registers. Numbers and rules
of the arithmetic and of the search are in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - south (centre)
     - 
     - main clock, 943 ps
   * - ``rst_n``
     - in
     - south
     - async
     - main reset, active low
   * - ``rx_valid``, ``rx_data[31:0]``
     - in
     - south
     - ``clk``
     - one sample per strobe, I in [31:16], Q in [15:0]
   * - ``cln_valid``, ``cln_data[31:0]``
     - out
     - north
     - ``clk``
     - cleaned sample, same format, one strobe per accepted sample
   * - ``irq``
     - out
     - north
     - ``apb_clk``
     - spur-event interrupt, level, active high
   * - ``bc_in_valid``, ``bc_in_data[47:0]``
     - in
     - west
     - ``clk``
     - harmonic-plan broadcast from the west neighbour
   * - ``bc_out_valid``, ``bc_out_data[47:0]``
     - out
     - east
     - ``clk``
     - the same, registered once, to the east neighbour
   * - ``apb_clk``
     - in
     - south
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - south
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - south
     - ``apb_clk``
     - APB4 requester side; ``apb_pprot`` is ignored
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - south
     - ``apb_clk``
     - APB4 completer side
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - south
     - 
     - scan shift enable, test mode, chain inputs (0 in functional use)
   * - ``scan_out[15:0]``
     - out
     - south
     - 
     - chain outputs, low unless ``test_mode`` is 1

Samples
-------

``rx_valid`` is a strobe, one cycle per sample. A strobe is accepted when it
comes at least 8 cycles after the last accepted one. Otherwise it is rejected:
it produces no round and no ``cln_valid``, and sets ``EVENT.overrun``. The
cleaned sample of an accepted strobe is launched by the 15th clock edge after
the edge that samples ``rx_valid`` (``cln_valid`` high for one cycle).

While the main reset is active, ``rx_*`` is ignored and ``cln_valid`` is
low. A strobe sampled at one of the first four ``clk`` edges after ``rst_n``
rises is ignored too. The first strobe sampled from the fifth edge on (from
the sixth when the rise falls close to an edge) is accepted.

Broadcast
---------

``bc_out_*`` equals ``bc_in_*`` one ``clk`` cycle later. The register has no
reset, so an instance in reset still forwards the plan and cannot cut the
chain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - frequency word of the entry
   * - [35:32]
     - entry index
   * - [36]
     - enable of the entry
   * - [39:37]
     - reserved, forwarded and ignored
   * - [47:40]
     - plan tag, kept in ``PLAN``

A strobe on ``bc_in_valid`` writes ``HARM[index]`` and bit ``index`` of
``HARM_ENABLE`` one cycle after it arrives, unless the main reset is active,
and counts as a write to that entry (plan.rst, search sequence). A broadcast
sampled at ``bc_in_*`` at or before the edge that samples a round's
``rx_valid`` releases the slots installed for its entry from that round,
and one sampled later releases them from the next round. When a broadcast and an APB
write reach the same entry or ``HARM_ENABLE`` bit in the same cycle, the
broadcast's value stands and both count as writes.

APB
---

The bridge is an APB4 completer. Every transfer has wait states while it
crosses into ``clk`` and back: a transfer takes 5 ``apb_clk`` cycles, and 6
when it follows another at once. A transfer starts on ``apb_psel``, and
``apb_pready`` never rises before the access phase, so ``apb_penable`` is
not used. ``apb_paddr[1:0]`` is ignored. Byte lanes of a write are written
only where ``apb_pstrb`` is set. Fields of ``INSTALL``, ``RELEASE`` and
``EVENT`` in unstrobed bytes count as 0, and ``INSTALL`` acts only when
byte 0 is strobed, so an ``INSTALL`` write with byte 1 unstrobed installs
for entry 0. Any write to ``HARM[i]`` counts as a write to entry i, whatever
its strobes.
An address outside the map completes with ``apb_pslverr`` and has no effect,
and reads return 0 with an error. A write to a read-only register is ignored
without an error. No register has a read side effect.

A write completes only when its effect is in the ``clk`` domain. ``irq``
follows a change of ``EVENT & IRQ_ENABLE`` within one ``clk`` cycle and
three ``apb_clk`` cycles (four when the change falls close to an
``apb_clk`` edge). A write that clears the last enabled event completes with
``irq`` already low. The interrupt level changes a ``clk`` cycle before the
write's acknowledge, and the constraints keep it ahead through the crossing.

Resets seen at the APB port:

* While the main reset is active, and for a short window after it ends,
  every transfer completes with ``apb_pslverr`` and has no effect, read
  data 0. Such a transfer can complete in 2 ``apb_clk`` cycles, without the
  wait states of a crossing. A transfer that starts while ``rst_n`` is low
  gets the error, also when it completes after ``rst_n`` rises. A transfer
  that starts in the first 2 ``apb_clk`` cycles after ``rst_n`` rises gets
  the error, one that starts 4 or more cycles after it completes normally,
  and between the two either can happen.
* A read whose completion has already crossed into ``apb_clk`` when the main
  reset starts completes normally, with the value held before the reset.
* From the third ``apb_clk`` edge after ``apb_rst_n`` falls (the fourth when
  the fall is close to an edge) until it rises, no transfer is accepted.
  ``apb_pready`` is launched low from that edge, so a transfer already in
  flight completes at that edge at the latest.
* The bridge takes up a transfer again at the fifth ``apb_clk`` edge after
  ``apb_rst_n`` rises (the sixth when the rise falls close to an edge). A
  transfer that starts before that edge waits for it, and the main-reset
  rules above decide it from there. One that starts in the first cycle after
  the rise therefore has 4 wait states more than usual (5 after a close
  rise), and with both resets released together it completes normally.
* A write cut by an APB reset may or may not have taken effect.

Registers
---------

Addresses are byte offsets. Reset values apply after a main reset. Bits
outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CE0_0000 + LANES, and 0x5CE1_0000 + LANES in the speed grade
     - [31:20] block code 0x5CE, [19:16] grade (0 at 1.06 GHz, 1 at 1,228.8 MHz), [15:8] zero, [7:0] lane count
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``search_en``
   * - 0x008
     - ``LOOP``
     - RW
     - 0x001F_060A
     - [3:0] ``mu_shift``, [12:8] ``kp_shift``, [20:16] ``ki_shift``
   * - 0x00C
     - ``WEAK``
     - RW
     - 0x0000_0704
     - [4:0] ``wmin``, [12:8] ``rel_level``, [23:16] ``rel_time``
       (0 turns the weak release off)
   * - 0x010
     - ``SEARCH``
     - RW
     - 0x00A0_0020
     - [7:0] ``window`` (bins each side of DC), [23:16] ``settle``
       (decimated samples)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0x0000_1000
     - [31:0] power threshold of a peak
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [0] search running (``search_en`` and at least one entry enabled,
       settling included), [1] record in capture, [2] record in the FFT or
       peak search or waiting for its due round, [7:4] entry of the record in
       capture, otherwise of the last record started, kept after the search
       stops (0 until the first record after a main reset)
   * - 0x01C
     - ``EVENT``
     - RW1C
     - 0
     - [0] ``handoff``, [1] ``release`` (weak weight), [2] ``overrun``,
       [3] ``full`` (no free slot), [4] ``dropped`` (stale record)
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one per ``EVENT`` bit
   * - 0x024
     - ``ACTIVE``
     - RO
     - 0
     - [23:0] one bit per slot, bits at and above 8 * LANES read 0; set
       after the install round, cleared when the round in which the release
       applies starts
   * - 0x028
     - ``RELEASE``
     - WO
     - 
     - [23:0] a 1 releases that slot from the next round; reads 0
   * - 0x02C
     - ``HARM_ENABLE``
     - RW
     - 0
     - [15:0] enable of each harmonic entry
   * - 0x030
     - ``PLAN``
     - RO
     - 0
     - [7:0] tag of the last broadcast
   * - 0x034
     - ``INSTALL_FREQ``
     - RW
     - 0
     - [31:0] frequency word for a software install
   * - 0x038
     - ``INSTALL``
     - WO
     - 
     - [4:0] slot, [11:8] entry; a write installs ``INSTALL_FREQ``, as it
       stands at that write, in that slot for that entry (a slot at or above
       8 * LANES is ignored); reads 0
   * - 0x03C
     - ``LOCK``
     - RW
     - 0x0002_0208
     - [3:0] ``lock_time`` (units of 1,024 rounds, 0 keeps every slot in
       the wide gear), [11:8] ``lock_mu``, [19:16] ``lock_kp`` (steps
       added to ``mu_shift`` and ``kp_shift``, one a tick after the lock)
   * - 0x040 + 4i
     - ``HARM[i]``, i = 0 to 15
     - RW
     - 0
     - [31:0] predicted frequency word of harmonic entry i
   * - 0x080 + 4g
     - ``SLOT_FREQ[g]``, g = 0 to 23
     - RO
     - 0
     - [31:0] word that slot g was last installed with
   * - 0x100 + 4g
     - ``SLOT_ENTRY[g]``, g = 0 to 23
     - RO
     - 0
     - [3:0] entry that slot g was last installed for

Software sets up the loop and the search, writes the harmonic list (or lets
the broadcast write it), and sets ``CTRL.search_en``. Spurs known in advance
can be installed directly with ``INSTALL_FREQ`` and ``INSTALL``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Capture write and FFT copy on one capture SRAM in one cycle
     - the capture write goes first, the copy waits one cycle
   * - Hand-off and another slot's write-back in one round
     - both happen; the hand-off takes the write-back cycle of a slot that is
       inactive in that round
   * - Software install into an active slot
     - the install replaces that slot's write-back; the old spur's estimate
       still counts in that round
   * - Hand-off and software install falling due in one or adjacent rounds
     - the hand-off keeps its round, the software install starts two rounds
       after it
   * - Install and release of one slot in one round
     - the slot is inactive in that round and active with the new spur from
       the next
   * - Write to a harmonic entry that lands in a slot's install round,
       before that slot's write-back
     - whether the new spur is released from the next round is free, for a
       write to the new spur's entry and for one to the old spur's entry
   * - Weak-weight release and another release of one slot in one round
     - the slot is released, and ``EVENT.release`` is not set
   * - Two ``INSTALL`` writes before the first has started
     - the second replaces the first
   * - APB write and broadcast to one harmonic entry in one cycle
     - the broadcast's value stands; both count as writes
   * - Write to the entry of a record in capture, in the FFT or peak
       search, or waiting for its due round
     - the record hands nothing off and sets ``EVENT.dropped``
   * - Search stopped and started again between two clean samples
     - the record in capture is abandoned at the next clean sample, as for
       any stop, and the search starts again with the lowest enabled entry
   * - Software install during a record's search
     - whether the new slot excludes that record's candidates is free
   * - Event and ``EVENT`` clearing write in one cycle
     - the event sets the bit
   * - Two strobes less than 8 cycles apart
     - the second is rejected and sets ``EVENT.overrun``
   * - APB access during or just after either reset
     - see the APB section

Suppression
-----------

With the reset loop settings, one spur at -30 dBFS in a noise-free stream,
installed within one bin of its true frequency, is suppressed by at least
30 dB in the cleaned output within 20,000 samples of the install. A spur at
-30 dBFS within one bin of an enabled harmonic entry's word is found by the
search and handed off from its first record.

At the reset values the slot also holds its spur against noise and a near
spur. With a spur S at -30 dBFS installed one bin from its true frequency,
and white noise at -30 dBFS, or an uncancelled spur of equal level 16 bins
from S, or both, S's slot stays within 0.5 bin of S from sample 20,000 on,
and S is suppressed by at least 30 dB with the near spur alone and by at
least 20 dB with noise, measured on S's frequency over the last 100,000 of
200,000 samples.
