Spikenard-DEMOD interface
=========================

This guide lists what you see at the ports of ``demod`` and of the carrier
partition, and what each register does. Number formats and the signal
processing are in the Spikenard-DEMOD specification.

Top ports
---------

All ports are single-bit unless a width is given. ``k`` is 0 to 3.

=====================  =====  =========  ==========  ==========================================
Port                   Dir    Clock      Edge        Function
=====================  =====  =========  ==========  ==========================================
``clk_smp``            in     (clock)    west        master at 133 or 150 MHz, 25 MHz in shift
``clk_cfg``            in     (clock)    west        20 MHz register port clock
``rst_n``              in     async      west        reset, active low
``test_mode``          in     static     west        1 in scan modes
``scan_en``            in     clk_smp    west        scan shift enable
``scan_in[7:0]``       in     clk_smp    west        scan chain inputs
``scan_out[7:0]``      out    clk_smp    west        scan chain outputs
``smpk_data[15:0]``    in     clk_smp    north       sample, I in [15:8], Q in [7:0]
``smpk_valid``         in     clk_smp    north       sample valid
``llrk_data[24:0]``    out    clk_sym    south       {L4, L3, L2, L1, L0}
``llrk_valid``         out    clk_sym    south       LLR word valid
``llrk_sof``           out    clk_sym    south       first symbol of a frame
``llr_clk``            out    (clock)    south west  ``clk_sym`` forwarded for the decoders
``cfg_req``            in     clk_cfg    west        request
``cfg_write``          in     clk_cfg    west        1 write, 0 read
``cfg_addr[7:0]``      in     clk_cfg    west        register address
``cfg_wdata[15:0]``    in     clk_cfg    west        write data
``cfg_ack``            out    clk_cfg    west        acknowledge
``cfg_rdata[15:0]``    out    clk_cfg    west        read data, valid with ``cfg_ack``
=====================  =====  =========  ==========  ==========================================

The LLR ports change on the rising edge of ``clk_sym``, which ``llr_clk``
carries. Sample ports are taken on every rising edge of ``clk_smp``. Release
1.1 runs ``clk_smp`` at 133 MHz and releases 2.0 to 3.0 at 150 MHz. Releases 1.0
to 2.1 have these pins in the same order, on the same places and layers. Release
3.0 keeps their order, edges and layers on its larger die, over its own
partitions.

Port timing
-----------

The tables give the budgets of releases 2.0 to 3.0, with ``clk_smp`` at 6.666 ns,
``clk_sym`` and ``llr_clk`` at 13.332 ns and ``clk_cfg`` at 50 ns. A budget
counts from the mean arrival of the port's clock at the block's registers,
except the LLR budget, which counts from the ``llr_clk`` edge at its pin.
Every input is timed with an ``sg13g2_buf_4`` driver and every output with a
10 fF load.

North edge:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Port
     - Clock
     - Budget
     - You must meet
   * - ``smpk_data[15:0]``, ``smpk_valid``
     - ``clk_smp``
     - input delay 3.4 ns max, 0 ns min
     - Each sample is valid at the pins at most 3.4 ns after the ``clk_smp``
       edge reaches the block's registers, and does not change before that
       edge.

South edge:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Port
     - Clock
     - Budget
     - You must meet
   * - ``llrk_data[24:0]``, ``llrk_valid``, ``llrk_sof``
     - ``clk_sym``, captured on ``llr_clk``
     - output delay 6.0 ns max, 0 ns min, from the ``llr_clk`` pin
     - The data wire to the decoders and their setup time, less the delay of
       ``llr_clk`` to their registers, fit in 6.0 ns. The delay of
       ``llr_clk`` to those registers plus their hold time does not exceed
       the data wire's delay.
   * - ``llr_clk``
     - ``clk_sym`` forwarded, 13.332 ns
     - 10 fF load
     - The decoders capture each LLR word on its rising edge. Route it
       beside the LLR buses.

West edge:

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Port
     - Clock
     - Budget
     - You must meet
   * - ``clk_smp``
     - (clock)
     - period 6.666 ns
     - Your tree clocks the front end at the arrival of ``clk_smp`` at the
       block's registers (integration notes, section "Clocks and insertion
       delay").
   * - ``clk_cfg``
     - (clock)
     - period 50 ns
     - Nothing beyond the period. It is asynchronous to ``clk_smp``.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``
     - ``clk_cfg``
     - input delay 25 ns max, 0 ns min
     - Inputs are valid at most 25 ns after the ``clk_cfg`` edge reaches the
       block's registers, and do not change before that edge.
   * - ``cfg_ack``, ``cfg_rdata[15:0]``
     - ``clk_cfg``
     - output delay 25 ns max, 0 ns min
     - Your path from the pins to your registers, setup time included, fits
       in 25 ns. For hold, the block changes them no earlier than the
       ``clk_cfg`` edge at its registers.
   * - ``rst_n``
     - asynchronous
     - 6.666 ns inside, to its synchronizers
     - Assert and release it at any time, with both clocks running
       (integration notes, section "Reset").
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0 in the functional mode
     - Both stay low outside scan test.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_smp``
     - half the period, 3.333 ns, in and out
     - Nothing in the functional mode, where the chains are idle.

In the shift mode all ports are timed on the 40 ns shift clock on the
``clk_smp`` pin, with half the period, 20 ns, in and out.

Release 1.1 has the same budgets, except those that are a share of a period.
With ``clk_smp`` at 7.518 ns its scan ports have 3.759 ns and ``rst_n`` is
bounded by 7.518 ns. The specification derives each budget and what it
leaves inside the block (section "Timing budgets").

Partition ports
---------------

Every partition port is registered on both sides of the boundary, and each
side has half the port's clock period (specification, section "Timing
budgets").

=========================  =====  =========  ==========================================
Port                       Dir    Clock      Function
=========================  =====  =========  ==========================================
``clk_smp``                in     (clock)    carrier's ``clk_smp`` leaf
``clk_sym``                in     (clock)    carrier's ``clk_sym`` leaf
``rst_smp``                in     clk_smp    synchronous reset, active high
``rst_sym``                in     clk_sym    synchronous reset, active high
``smp_data[15:0]``         in     clk_smp    sample
``smp_valid``              in     clk_smp    sample valid
``smp_index[7:0]``         in     clk_smp    sample-history word of the sample
``coef_we``                in     clk_smp    shadow bank write
``coef_addr[4:0]``         in     clk_smp    sub-filter [4:3], bin [2:0]
``coef_data[23:0]``        in     clk_smp    bin, I [23:12], Q [11:0]
``coef_swap``              in     clk_smp    swap request, one-cycle pulse
``coef_swapped``           out    clk_smp    swap done, one-cycle pulse
``set_mod``                in     clk_sym    1 for 32-APSK
``set_radius1[7:0]``       in     clk_sym    ring 1 radius
``set_radius2[7:0]``       in     clk_sym    ring 2 radius
``set_radius3[7:0]``       in     clk_sym    ring 3 radius
``set_ring_edge1[15:0]``   in     clk_sym    slicer threshold, ring 1 to 2
``set_ring_edge2[15:0]``   in     clk_sym    slicer threshold, ring 2 to 3
``set_pd_weight[11:0]``    in     clk_sym    phase detector weights, ring 1 in [3:0]
``set_kp[3:0]``            in     clk_sym    proportional gain shift
``set_ki[3:0]``            in     clk_sym    integral gain shift
``set_frame_len[11:0]``    in     clk_sym    frame length in symbols
``set_sync_thresh[5:0]``   in     clk_sym    unique-word threshold
``set_llr_shift[3:0]``     in     clk_sym    LLR scale shift
``stat_lock``              out    clk_sym    frame sync locked
``stat_sync``              out    clk_sym    frame sync in verify or locked
``err_data[13:0]``         out    clk_sym    {err_I, err_Q}
``err_index[7:0]``         out    clk_sym    sample-history word of the symbol
``err_pilot``              out    clk_sym    symbol is a pilot
``err_lock``               out    clk_sym    frame sync locked at the symbol
``err_valid``              out    clk_sym    error valid
``llr_data[24:0]``         out    clk_sym    LLRs
``llr_valid``              out    clk_sym    LLR valid
``llr_sof``                out    clk_sym    start of frame
``test_mode``              in     static     scan mode
``scan_en``                in     clk_smp    scan shift enable
``scan_in[7:0]``           in     clk_smp    scan chain inputs
``scan_out[7:0]``          out    clk_smp    scan chain outputs, tied low in RTL
=========================  =====  =========  ==========================================

Register map
------------

Addresses are 8 bits and data 16 bits. Bits not listed read 0 and ignore
writes. An unmapped address reads 0, ignores writes and is acknowledged like
any other.

Global registers, in the ``clk_cfg`` domain:

=======  ================  ====  ========  =============================================
Address  Name              Type  Reset     Function
=======  ================  ====  ========  =============================================
0x00     ``ID``            RO    0x5D15    design identifier, [5:4] sub-filter count less one
0x01     ``CARRIER_EN``    RW    0x0000    [3:0] carrier enables
0x02     ``SOFT_RESET``    W1    0x0000    [3:0] carrier ``clk_smp``, [7:4] carrier ``clk_sym``, [8] engine; reads 0
0x03     ``RESET_BUSY``    RO    0x0000    same bits, high while the pulse or an enable sequence runs
0x04     ``SEED_BANK``     RW    0x0000    [0] seed bank that the engine reads
0x05     ``SEED_ADDR``     RW    0x0000    [7:0] word of the other bank to write; advances after each word
0x06     ``SEED_DATA_I``   RW    0x0000    I half of the next seed word
0x07     ``SEED_DATA_Q``   W     0x0000    Q half; the write stores ``{I, Q}`` at ``SEED_ADDR``
=======  ================  ====  ========  =============================================

``ID`` tells the function and register map. It reads 0x5D01 in release 1.0,
0x5D02 in releases 1.1 to 2.1, 0x5D12 in release 3.0, 0x5D13 in release
3.1, 0x5D14 in release 3.2 and 0x5D15 in release 3.3. Bits [3:0] hold the
revision and bits [5:4] the sub-filter count less one, so the equalizer has
``4 (ID[5:4] + 1)`` taps: 4 up to release 2.1 and 8 from release 3.0 on. It
does not tell the 133 MHz and 150 MHz grades apart.

A seed profile holds one word for each tap. Profile ``p`` of carrier ``k``
starts at word ``64 k + 16 p`` of a seed bank, so you write 8 words a profile
in release 3.0 (words ``64 k + 16 p`` to ``64 k + 16 p + 7``), where releases
1.0 to 2.1 read 4. The words above the last tap are never read. ``TAP_SELECT``
takes taps 0 to 7 in release 3.0.

Engine registers, in ``clk_adp`` over the register bus:

=======  ==================  ====  ========  =============================================
Address  Name                Type  Reset     Function
=======  ==================  ====  ========  =============================================
0x08     ``ENGINE_CMD``      W     0x0000    [1:0] carrier, [3:2] profile; a write loads that seed
0x09     ``ENGINE_STATUS``   RO    0x0000    [3:0] swap pending, [7:4] training, [11:8] seeded, [12] busy.
                                             Swap pending is high from the swap request after a load's
                                             last bin until the site's report is taken. Training is high
                                             while ``MODE`` selects training and the carrier's training
                                             count is below ``TRAIN``, also while the carrier is disabled
                                             or not seeded. Busy is high while a seed command is held, and
                                             from the first read of a load (seed or update) through its
                                             bins until its report is taken.
0x0A     ``TAP_SELECT``      RW    0x0000    [1:0] carrier, [7:4] tap
0x0B     ``TAP_I``           RO    0x0000    I of the selected tap (``h >>> 8``), 0 for taps 8 to 15
0x0C     ``TAP_Q``           RO    0x0000    Q of the selected tap, 0 for taps 8 to 15
0x0D     ``UPDATES``         RO    0x0000    swapped updates and seed loads of the selected carrier, modulo 2^16
0x0E     ``DROPS``           RO    0x0000    dropped updates and seed loads of the selected carrier, modulo 2^16
=======  ==================  ====  ========  =============================================

Carrier registers at site ``k``, address ``0x20 + 0x10 k + offset``, in
``clk_adp`` and reset by ``rst_n`` only:

======  ================  ====  ========  =============================================
Offset  Name              Type  Reset     Function
======  ================  ====  ========  =============================================
0x0     ``MODE``          RW    0x0000    [0] 32-APSK, [2:1] adaptation: 0 off, 1 training, 2 decision
0x1     ``RADIUS12``      RW    0x0000    [7:0] R1, [15:8] R2
0x2     ``RADIUS3``       RW    0x0000    [7:0] R3, [11:8] ``LLR_SHIFT``
0x3     ``RING_EDGE1``    RW    0x0000    [15:0] slicer threshold, ring 1 to 2, unsigned
0x4     ``RING_EDGE2``    RW    0x0000    [15:0] slicer threshold, ring 2 to 3, unsigned
0x5     ``PD_WEIGHT``     RW    0x0000    [3:0] ring 1, [7:4] ring 2, [11:8] ring 3, unsigned weights
0x6     ``LOOP_GAIN``     RW    0x0000    [3:0] ``kp``, [7:4] ``ki``
0x7     ``FRAME``         RW    0x0200    [11:0] frame length ``F``
0x8     ``SYNC``          RW    0x001C    [5:0] unique-word threshold ``T``
0x9     ``LMS``           RW    0x0000    [2:0] ``MU``, [8:4] ``LEAK``
0xA     ``TRAIN``         RW    0x0000    [15:0] training updates before decision mode
0xB     ``STATUS``        RO    0x0000    [0] ``stat_lock``, [1] ``stat_sync``
0xC     ``ERROR_POWER``   RO    0x0000    mean error power of the last window, from release 3.1
======  ================  ====  ========  =============================================

Settings of an enabled carrier reach the partition on ``clk_sym`` before
``cfg_ack`` of the write rises. The LLRs of the symbols in the demapper when
``RADIUS12`` or ``RADIUS3`` changes, at most three, can mix the old and the new
value.

``ERROR_POWER`` reads the mean of ``err_I^2 + err_Q^2`` over the
last whole window of 256 error words, with two fraction bits: a read of
``v`` means a mean power of ``v / 4`` in error units squared, and 0x8000 is
the largest value. Each window's result replaces the last one at once, about
every 256 symbols while the carrier runs. It reads 0 while the carrier is
disabled or its ``clk_sym`` domain is in reset, and until the first whole
window after either ends, since ``rst_n``, a ``clk_sym`` soft reset and a
disable clear the window and the result. In release 3.0 the offset reads 0.

Write-only registers (``SOFT_RESET``, ``SEED_DATA_Q``, ``ENGINE_CMD``) read
0. Every address from 0x08 up, unmapped ones too, goes over the register bus.

Resets and enables
------------------

Each soft reset is a pulse of 16 cycles of its domain's clock (16, 32 or 64
``clk_smp`` cycles), counted on the ungated ``clk_smp``. An enable or disable
sequence lasts 32 ``clk_smp`` cycles. ``RESET_BUSY`` bit ``k`` and bit
``4 + k`` are high during carrier ``k``'s sequence, and the engine serves the
carrier only once it is fully enabled.

Requests that meet
------------------

When two requests meet on one address or resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - SRAM read and write at one address
     - Never happens. The engine reads the histories only at words written at
       least two ``clk_adp`` cycles before and at most 200 words behind the
       write address. After ``rst_n`` or a carrier's ``clk_smp`` reset, the
       first blocks also read up to four sample words below the new start,
       which are written only 252 words later and read as zero.
   * - Seed word write and an engine read of the seed tables
     - The word goes to the bank opposite ``SEED_BANK`` at the time of the
       write. The engine reads the bank that ``SEED_BANK`` named when its
       seed load started. An engine read and a register write to the same
       SRAM in one cycle cannot happen unless ``SEED_BANK`` changed during a
       load. The read then wins and the write follows a cycle later.
   * - ``SEED_BANK`` written during a seed load
     - The running load keeps its bank. The new value applies to the next
       seed command.
   * - ``ENGINE_CMD`` written while a command for that carrier waits
     - The newer profile replaces the waiting one.
   * - Swap requested while a load for that carrier runs
     - Cannot happen. The engine starts no load while a swap is pending, and
       a second ``coef_swap`` before the first took effect is merged with it.
   * - ``SOFT_RESET`` bit written while the same pulse runs
     - Merged into the running pulse.
   * - Register access to the engine while its reset pulse runs
     - Waits until the pulse ends, at most 48 ``clk_cfg`` cycles in all.
   * - Carrier register access while that carrier is disabled or in reset
     - Answered at once. Settings are kept. ``STATUS`` and ``ERROR_POWER``
       read 0.
   * - ``ERROR_POWER`` read while a window ends
     - The read returns the old or the new window's result, whole. Which one
       depends on the ``clk_sym`` edge that closes the window against the
       ``clk_adp`` edge that takes the read.
   * - Samples while the carrier's ``clk_smp`` domain is in reset or disabled
     - Dropped, and not written to the sample history.
   * - Coefficient bins while the carrier's ``clk_smp`` domain is in reset
     - The whole update is dropped and reported as dropped.
   * - A carrier's ``clk_smp`` reset after the first history read of an
       update of that carrier
     - The whole update is dropped and reported as dropped. Every history
       read of the update still returns the block's own samples, so the
       engine's taps, which are not rolled back, hold the block's whole
       update. A disable of the carrier acts the same way.
   * - Symbols that the carrier loop holds over a carrier's ``clk_smp`` reset
     - They leave after the reset with their LLRs, and the engine adapts on
       none of their blocks. The first blocks after the reset are adapted on
       with every earlier sample taken as zero.
   * - Any access while ``rst_n`` acts on the register port
     - ``cfg_ack`` stays low until the port leaves reset, and the access is
       then made and answered.
