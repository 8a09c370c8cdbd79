SPI register port
=================

The register port is an SPI slave in mode 0 that is sampled by the core clock. It holds
the register file of *Toubkal-DDC interface* (section Registers), drives the soft resets
and the line configuration, and starts the memory self-test. It runs on ``clk`` from the
chip reset alone, so it keeps working through both soft resets.

Front end
---------

``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` each pass a two-flop synchronizer. A third
flop on the synchronized clock gives the rising and falling edges, which count only
while the synchronized ``spi_cs_n`` is low. All three inputs see the same delay, so
MOSI is taken on the detected rising edge with the margin that the master gives it.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Job
   * - ``bit_count``
     - 5
     - rising edges of the transaction, held at 24; cleared while ``spi_cs_n`` is high
   * - ``shift``
     - 23
     - incoming bits, ``{address, data}`` after the 24th bit
   * - ``address_complete``
     - 1
     - pulse after the 8th rising edge; the read value is captured on the next edge
   * - ``write_strobe``
     - 1
     - pulse after the 24th rising edge of a write
   * - ``read_shift``, ``miso_q``
     - 16, 1
     - read value, sent MSB first after each falling edge from the 8th on

* A write takes effect on the clock edge that ends the ``write_strobe`` cycle, three
  to four core cycles after the 24th rising edge of ``spi_sck``.
* Rising edges after the 24th are ignored, and a transaction with fewer than 24 is
  dropped when ``spi_cs_n`` rises.
* ``spi_miso`` is low while ``spi_cs_n`` is high, during the first 8 bits, and during
  the data bits of a write.
* ``spi_miso`` changes 20 to 30 ns after a falling edge of ``spi_sck``, plus the output
  pad delay (two synchronizer stages and the output flop). At the highest SPI clock of
  12.5 MHz the master samples 40 ns after the falling edge, which leaves at least 10 ns
  less the pad and board delays.

Register file
-------------

Status inputs (``STATUS``, ``MBIST_RESULT``, ``LOCK``, ``RUNNING``, ``GROUP_DELAY``,
``MEMBER_SQ``) are not copied. They are registers of the core clock, or synchronizer
outputs, and the read multiplexer reads them in the cycle after the address is
complete. Only the alarm inputs need state of their own.

.. list-table::
   :header-rows: 1

   * - Register
     - State
     - Update
   * - CONTROL
     - ``line_reset_bit``, ``core_reset_bit``
     - on a write; MBIST_START gives a one-cycle ``mbist_start`` and is not stored
   * - MEMBER_CFG[m]
     - 3 bits each
     - on a write; drive ``member_enable`` and ``member_group`` directly
   * - GROUP_CFG[g]
     - 4 bits each
     - on a write; drive ``group_base`` directly
   * - ALARM
     - 7 sticky bits, and 4 DELAY_WARN bits (``warn``)
     - set by hardware, cleared by writing 1

* ``core_rst_n`` is a flop loaded with ``~CORE_RESET`` every cycle and cleared by the
  chip reset, so the core soft reset is asserted and released on the clock edge after
  the write. ``line_soft_reset`` is the CONTROL bit itself. The line domain
  synchronizes it in its own reset synchronizer.
* While ``test_mode`` is 1, ``core_rst_n`` follows the chip reset and
  ``line_soft_reset`` is 0, so that shifting the CONTROL flops in a scan chain does not
  reset the other units.
* Alarm inputs are one-cycle pulses of the core clock, except ``ingress_overflow``,
  which is a synchronized level; its bit is set on the rising edge. A bit cleared while
  that level stays high stays clear until the next rising edge.
* The alarm bits share one enable (any set or an ALARM write), so synthesis gives them
  one clock gate. The DELAY_WARN bits have an enable of the same form (any warning or an
  ALARM write). REVISION is a constant in the read multiplexer.

We use no root clock gate for the unit. The front end must stay clocked, and every
register of the file has a write or set enable, which the synthesis clock-gating step
turns into bank gates. In idle only the synchronizers, the SCK edge flop, ``core_rst_n``,
``mbist_start``, the edge flops of ``line_gate_open`` and ``ingress_overflow``, the line
configuration flags and the gate hold counter load every cycle.

Line configuration
------------------

The enable mask (``member_enable``) crosses into the line domain through
``config_crossing``, a toggle request and acknowledge with a holding register on the
core side.

* A MEMBER_CFG write, and every rising edge of ``line_gate_open``, leave a transfer
  pending. A pending transfer is issued (``line_config_valid``, one cycle) once
  ``line_gate_open`` is 1 and ``line_config_busy`` is 0. The crossing loads the mask as
  it is in that cycle, so several writes during one transfer give one more transfer
  with the newest mask.
* STATUS.CONFIG_BUSY is the pending flag, the issue cycle or ``line_config_busy``. It
  rises on the clock edge of the MEMBER_CFG write and falls when the acknowledge of
  the last transfer is back.
* ``line_gate_request`` is registered. It is 1 while any member is enabled, while a
  transfer is pending or in flight, and for 32 cycles after. Because of this the mask
  that disables the last member still reaches the line domain, and the receiver runs
  a short while on it, before the line gate closes.
* The crossing also takes a ``src_valid`` that arrives during a transfer and sends
  once more when that transfer ends. The spi_registers issue rule makes this rare, but
  it covers the cycle in which a resend of the crossing itself starts.

A line reset clears the destination register to 0. The destination holds a flop that
the reset clears and that is set on its first clock edge after the reset. Its
synchronized copy on the core side falls, which leaves a transfer pending in the
crossing, and the held mask is sent again once the flop is seen set. While the line
domain is in reset the crossing reports busy. The line reset lasts at least one line
clock period and the flop is set one edge later, which is more than the two core cycles
that the synchronizer needs to see it low.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Hardware set and clearing write of one ALARM bit in one cycle
     - the bit stays set
   * - MEMBER_CFG write while a transfer is in flight
     - the transfer ends with its own mask, then the newest mask is sent
   * - MEMBER_CFG write while the line gate is closed
     - the gate is requested, the mask is sent once LINE_OPEN is 1, CONFIG_BUSY is 1
       until then
   * - MEMBER_CFG write while CONTROL.LINE_RESET is 1
     - the transfer waits in the crossing until the line reset ends; CONFIG_BUSY stays 1
   * - Line reset after a mask has arrived
     - the mask is sent again after the reset; CONFIG_BUSY is 1 meanwhile
   * - Read and write transactions
     - one transaction at a time; a read captures the value 3 to 4 core cycles after its
       8th rising edge
   * - MBIST_START while the self-test runs
     - all engines restart (see the memory self-test notes)
