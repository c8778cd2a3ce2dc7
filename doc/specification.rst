Penstemon-RFE specification
===========================

Penstemon-RFE estimates the reflections seen by the eight lanes of one octal SerDes macro of a PAM4 receiver and hands four floating FFE taps per lane to the largest of them. It is one flat ASAP7 block, ``rfe``, clocked at 1.0 GHz, with 17 SRAM macros and about 84,000 placed cells. The requirements estimate about 50,000, and the section Sizes and margins derives the larger figure unit by unit. This document is the plan for the block: units, memories, pipeline, arithmetic, clocks, floorplan, and the sizes and margins derived from them. What is seen at the ports and registers is in the Penstemon-RFE interface guide.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - instance
     - module
     - does
   * - ``u_capture``
     - ``snap_capture``
     - Frames windows, writes capture banks C0 and C1 ping-pong with a lane tag each, owns ``snap_req_lane`` and the window count of each lane, gives each estimate the lane of ``snap_req_lane``, abandons an estimate whose lane has been disabled while it ran, and loads windows to the engine four symbols a cycle, dropping a window whose tag is not the estimate's lane or whose lane has been disabled since its capture.
   * - ``u_engine``
     - ``fft_engine``
     - Estimate sequencer, work banks A0 to A3 and B0 to B3, twiddle banks T1 to T3, read and write crossbars, radix-4 butterfly, ``COMPLEX_MULTIPLIERS`` complex 16x16 multipliers, block scaling. Packs the loaded symbols, runs the forward and inverse transforms and the cross-spectrum products, takes the normalized spectrum back, and streams the profile to the peak picker.
   * - ``u_xspec``
     - ``xspec_acc``
     - Accumulator banks S0 to S3: exponent alignment, read-modify-write accumulation over the estimate's windows, and the normalizing pass.
   * - ``u_peak``
     - ``peak_pick``
     - Local maxima above the floor, greedy pick of up to eight peaks with guard zones, report registers.
   * - ``u_handoff``
     - ``tap_handoff``
     - Tap table and the handoff sequence over the tap link.
   * - ``u_ring``
     - ``ring_node``
     - Ring node in ``ring_clk``, request and acknowledge handshake into ``core_clk``, register file, twiddle access and result readout.

Memories, synchronizers and clock gates sit behind wrappers, one module per file: ``sram_64x256``, ``sram_256x32`` and ``sram_256x64`` (each holding its macro as ``u_macro``), ``sync_bit``, ``sync_reset`` and ``clock_gate`` (holding an ``ICGx1_ASAP7_75t_L`` as ``u_cell``). The bank wrappers are named after their banks: ``u_capture.u_bank_c0`` and ``u_bank_c1``, ``u_engine.u_bank_a0`` to ``u_bank_a3``, ``u_bank_b0`` to ``u_bank_b3``, ``u_bank_t1`` to ``u_bank_t3``, and ``u_xspec.u_bank_s0`` to ``u_bank_s3``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - banks
     - macro
     - size (um)
     - use
   * - C0, C1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - one window per bank in words 0 to 31, one beat a word; words 32 to 63 are unused
   * - A0 to A3, B0 to B3
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - work sets A and B, one complex sample a word (31:16 I, 15:0 Q), 1,024 samples a set
   * - T1, T2, T3
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - twiddles ``W^j``, ``W^2j``, ``W^3j`` for ``j`` 0 to 255, one bank per butterfly output
   * - S0 to S3
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - accumulator: bin ``k`` from 0 to 511 has its 64-bit I word in ``S(2p)`` and its Q word in ``S(2p+1)`` at address ``k >> 1``, with ``p = k mod 2``; bin 0 is real, so the Q word of S1 at address 0 holds the real bin 512

The macros have a typical Liberty view only, which sign-off derates by 10%. A read is then 240 ps at the slow corner and 196 ps at the fast one. ``fakeram7_64x256`` ships an empty Verilog stub, so the project models it in ``rtl/fakeram7_64x256.sv``. A macro's read output is unknown in the cycle after an access with ``ce_in`` low, so every read register loads only in the cycle after a read.

Bank maps. In the load, the normalizing pass and every transform stage but the last, sample ``i`` lives in bank ``digitsum4(i) mod 4`` at address ``i >> 2``, where ``digitsum4`` adds the five base-4 digits of ``i``. The four inputs of each butterfly and its four outputs then fall in four different banks, and so do the four samples ``4m`` to ``4m+3`` that the loader writes in one cycle. The last stage writes bin ``k`` to bank ``k >> 8`` at address ``k & 255``. ``X[k]`` and ``X[1024-k]`` then lie in different banks for every ``k`` but 0 and 512, so the cross-spectrum pass reads one pair a cycle, and the profile is read in lag order.

Datapath arithmetic
-------------------

The reference model implements this section bit for bit, and the testbench checks the block against it. Shifts written ``>>>`` are arithmetic and round toward minus infinity. The one's complement magnitude of a signed value ``v`` of ``w`` bits is ``v XOR (v >>> (w-1))``, which is ``|v|`` for ``v >= 0`` and ``|v| - 1`` below. The bit length of a non-negative value is 0 for 0 and ``floor(log2 v) + 1`` otherwise.

Packing
~~~~~~~

For sample ``n`` with decision code ``c`` and error ``e``, the engine writes ``I = (2c - 3) * 4096`` and ``Q = e * 256``, except that ``Q = 0`` for ``n < M``, where ``M`` is the estimate's ``MAX_LAG``. Zeroing the error of the first ``M`` samples makes every lag from 0 to ``M`` sum exactly ``1024 - M`` products, none of them wrapped round the window.

Block scaling
~~~~~~~~~~~~~

Every pass that writes a work set (load, normalizing pass, each stage) ORs together the 16-bit one's complement magnitudes of every I and Q word it writes. With ``b`` the bit length of that OR, the next stage shifts each input word right by ``s = max(0, b - 12)`` as it enters the butterfly. With ``b - s`` at most 12, no butterfly sum or product can overflow 16 bits. The transform's block exponent ``E`` is the sum of its five shifts.

Radix-4 stage
~~~~~~~~~~~~~

Stage ``t`` (0 to 4) has span ``L = 256 >> 2t``. Its butterflies take the inputs ``x_q`` at positions ``i + qL`` for ``q`` 0 to 3, for every ``i`` with ``(i mod 4L) < L``, and ``j = i mod L``. After the shift:

.. code-block:: text

   a0 = x0 + x1 + x2 + x3
   a1 = x0 - j x1 - x2 + j x3
   a2 = x0 - x1 + x2 - x3
   a3 = x0 + j x1 - x2 - j x3
   y0 = a0
   yq = round15(aq * T_q[j << 2t])   for q = 1, 2, 3

``T_q[a]`` is word ``a`` of twiddle bank ``Tq``, real part ``wr`` and imaginary part ``wi``. The product ``(ar + j ai)(wr + j wi)`` is formed exactly, and ``round15(p) = (p + 16384) >>> 15`` is applied to its real and imaginary parts separately. Outputs ``yq`` go back to positions ``i + qL``. The result of stage 4 is in digit-reversed order, and the last stage's bank map writes output position ``r`` as bin ``k = digitrev4(r)``.

Cross-spectrum pass
~~~~~~~~~~~~~~~~~~~

Because ``d`` and ``e`` are real, ``D[k] = (X[k] + conj(X[N-k]))/2`` and ``E[k] = (X[k] - conj(X[N-k]))/2j``, so with ``Y = X[N-k]`` the bin is ``S[k] = E[k] conj(D[k]) = Im(XY)/2 - j Re((X-Y) conj(X+Y))/4``. For ``k`` from 0 to 512, with ``X = X[k]`` and ``Y = X[(1024 - k) mod 1024]`` halved to keep the pre-adders within 16 bits:

.. code-block:: text

   xr = Xr >>> 1   xi = Xi >>> 1   yr = Yr >>> 1   yi = Yi >>> 1
   p1 = xr*yi + xi*yr                          imaginary part of (xr + j xi)(yr + j yi)
   p2 = (xr-yr)*(xr+yr) + (xi-yi)*(xi+yi)      real part of ((xr-yr) + j(xi-yi))((xr+yr) - j(xi+yi))
   SI = 2 p1
   SQ = -p2

The two complex products use the engine's multipliers, one pair a cycle with either sizing. ``SI`` and ``SQ`` are 34-bit signed values. Bins 0 and 512 are real, with ``SQ = 0``.

Accumulation
~~~~~~~~~~~~

A window's products carry the scale ``2^(2E)`` of its block exponent. Each is aligned to the common scale as ``sat64(SI << 2E)`` and ``sat64(SQ << 2E)``, then added to the bin's word as ``sat64(old + aligned)``, where ``sat64`` clamps to the signed 64-bit range. The estimate's first window writes the aligned value in place of the sum. Bin 512's I word is kept in the Q word of bin 0.

Normalizing pass
~~~~~~~~~~~~~~~~

While the estimate's last window is accumulated, the unit ORs the 64-bit one's complement magnitudes of every word it writes (I of bins 0 to 512, Q of bins 1 to 511). With ``b`` the bit length of that OR, the normalizing shift is ``n = max(0, b - 14)``, and each word becomes ``v >>> n``, a 16-bit value from ``-16384`` to ``16383``. The pass writes ``Z[k] = conj(S[k])`` to position ``k`` for ``k`` 0 to 512 and ``Z[1024-k] = S[k]`` to position ``1024 - k`` for ``k`` 1 to 511, in increasing ``k``, in the first bank map. Where both positions of a bin fall in one bank the bin takes two cycles.

Inverse transform and profile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forward transform of ``Z`` gives ``conj`` of 1,024 times the inverse transform of ``S``, whose real part is the profile because the correlation is real. The engine runs the same five stages on ``Z``, with block exponent ``Einv``. The profile value at lag ``m`` is ``p[m]``, the real part of output bin ``m``, and its exponent is ``X = n + Einv``.

Peak rule
~~~~~~~~~

The profile carries the packing scales (4096 and 256) and the factor 1,024 of the unnormalized inverse, so ``p[m] 2^X`` is ``2^30`` times the correlation sum in error LSB times decision level, to within the rounding of the 16-bit block floating point transforms. The steps above define ``p[m]`` bit for bit, and the interface guide, section Tap link, gives the precision to plan ``PEAK_FLOOR`` with. ``PEAK_FLOOR`` is given in those sum units, and the floor in profile units is ``F = min(32767, PEAK_FLOOR << (30 - X))`` for ``X`` up to 30 and ``F = PEAK_FLOOR >> (X - 30)`` above. For ``X`` above 30 the floor can exceed 32767, and then no lag is a candidate. With ``u[m]`` the 16-bit one's complement magnitude of ``p[m]``, lag ``m`` from ``SPAN`` to ``M`` is a candidate when ``u[m] > u[m-1]``, ``u[m] >= u[m+1]`` and ``u[m] >= F``. Ties between neighbours thus go to the lower lag, and two candidates are never adjacent. The candidates are ranked by ``u`` descending, then lag ascending. Walking that ranking, a candidate is taken when its lag is more than ``G`` from every lag already taken, until eight are taken. The report lists the taken peaks in the order taken, each with its lag and ``p[m]``, and the number of candidates.

Only the first ``8 + 7G`` candidates of the ranking can matter. A taken peak removes at most ``G`` candidates, because candidates are at least two lags apart and none is adjacent to it, so after seven taken peaks at most ``7G`` candidates are gone. With ``G`` at most 7, a list of the 64 best candidates gives exactly the result of the full ranking.

Handoff decisions
~~~~~~~~~~~~~~~~~

The weight magnitude is ``|w|`` of the signed 8-bit weight (128 for ``-128``). A tap is kept when its state is ``CONVERGING`` or ``|w| >= KEEP_FLOOR``. The seed weight of a peak is ``floor(p x SEED_GAIN x 2^(X - SEED_SHIFT))`` saturated to 8 bits, with the exponent ``X`` of its report, so that it follows the correlation sum and not the normalized profile. A lane whose largest reflection is 0.01 then gets a seed a tenth of that of a lane with 0.10, although both profiles peak near full scale after the normalizing pass. The rest of the handoff is stated in the Penstemon-RFE interface guide, section Tap link.

Estimate sequence
-----------------

The engine runs one estimate at a time, one window after another.

1. The loader streams a window into set A, four samples a cycle for 256 cycles, and the engine packs it.
2. Five forward stages run A to B, B to A, A to B, B to A and A to B, so the spectrum ends in set B in the last bank map.
3. The cross-spectrum pass reads the 513 bin pairs from set B, one a cycle, and hands ``SI`` and ``SQ`` to the accumulator. The next window of the estimate loads into set A at the same time.
4. After the estimate's last window, the normalizing pass writes set A from the accumulator, the five stages run again, and the profile, now in set B in lag order, streams to the peak picker from lag ``SPAN - 1`` to lag ``M + 1``. The first window of the next estimate loads into set A during that stream.

The collection alone chooses lanes. The loader's lane is ``snap_req_lane`` until the estimate's first window starts to load, and it is then held to the estimate's last window or its abandonment, so there is no second lane search for the loader. Before the first window, an estimate whose lane is 0 in the loader's copy of ``cfg_lane_enable`` is abandoned without a count in each cycle in which it waits with ``cfg_enable`` at 1, and its wait count starts again, so with ``LANE_ENABLE`` at 0 no time-out is counted. From then on, the loader marks the estimate in every cycle in which its copy of ``cfg_lane_enable`` has the estimate's lane at 0, and it clears the mark when the estimate ends or is abandoned. A marked estimate loads no further window. It is abandoned without a count in the first cycle with ``cfg_enable`` at 1 in which the engine has asked for a window with ``load_start`` and no window has started to load, whatever the capture banks hold and whatever ``cfg_lane_enable`` holds by then. The abandonment comes before the head window is judged, so a window of the next collection goes to the next estimate and is not dropped. The loader also drops a window whose lane has been 0 in its copy of ``cfg_lane_enable`` in any cycle from the window's capture to its load. The bank tags and the collection judge a window in the cycle after its last beat is taken, when its good flag reaches them, with the copy of ``cfg_lane_enable`` in that cycle. The copy then holds the register's value of the cycle of the last beat, which the interface guide calls the window's capture, so a disable that has ended by then leaves the window captured after it. A window whose lane is 0 in the copy in the cycle in which it would start to load does not start and is dropped. Without the mark, a lane disable that has ended before the request would leave the estimate on a lane that the collection has already left, and every window of the next collection would be dropped at load. The mark also stops the loads that remain, because the disable ends the lane's collection and a new collection of the lane can start at once, so the windows waiting in the banks and the new ones would end up in one report. An estimate abandoned after ``WINDOW_LIMIT`` moves ``snap_req_lane`` to the next enabled lane after the abandoned lane and restarts the collection only while the collection is still on that lane. An estimate abandoned because its lane is disabled leaves the collection alone. The disable has already ended that lane's collection, so a new collection of the lane keeps its count and the windows that it captured before the abandonment. The capture unit passes every abandonment and its lane to the engine (``abandon_valid``, ``abandon_lane``), which shows that lane as running in ``STATUS`` until the next first window loads, as the interface guide states.

An estimate takes its parameters when it loads the first window tagged with its own lane, so windows dropped at load do not count. The loader marks that window as the estimate's first, and the engine starts a new accumulation on it even when it is still waiting for a window of an estimate that the loader has abandoned. The abandoned estimate's windows stay in the accumulator banks and are overwritten by the new first window, as every first window overwrites them.

The peak picker offers its report to the handoff controller for one cycle and never holds it, so the engine's next profile stream never waits for a handoff. An idle controller, one with no handoff running, no report held and ``cfg_enable`` at 1, takes the report and runs its handoff while the next estimate accumulates. A report that finds a handoff running is published in the ``PEAK`` registers as usual, but it is skipped, and ``HANDOFF_SKIPS`` counts it.

The controller keeps one owed bit for each lane and the lane of the last report that it took, which resets to 7. A skipped report sets its lane's bit and a report that is taken clears it. The bit is held clear while the lane's bit of ``cfg_lane_enable`` is 0. While a report is held, the lane in turn is the held report's lane. Otherwise it is the first enabled owed lane after the last lane taken, in the order of lane numbers modulo 8, so the last lane taken comes last. While any enabled lane is owed, an idle controller takes only the report of the lane in turn.

A report skipped because a handoff runs is held when its lane is the lane in turn once its own owed bit is set, and a later report of the held lane replaces it. At most one report is held. Its handoff starts in the first cycle in which no handoff runs and ``cfg_enable`` is 1, ahead of any report offered in that cycle, which is then skipped. When the held handoff starts, the report counts as taken. It clears its lane's owed bit and becomes the last lane taken. The held copy keeps the lane, the peaks and the estimate's parameters that the handoff uses, including its copy of ``HANDOFF``. It is a report already made, so it runs as usual when its lane is disabled after it was held, but it is dropped when ``cfg_enable`` is 0.

While ``cfg_enable`` is 0 the controller takes no report, starts no held handoff and holds no report. A report held at the clear is dropped in the next cycle, and one that would be held while ``cfg_enable`` is 0 is not kept. A clear of ``ENABLE`` therefore stops the tap commands at the end of the running handoff. Every report made while ``cfg_enable`` is 0 is skipped, counted and owed, as it would be behind a running handoff, and a dropped report leaves its lane owed. The owed bits and the last lane taken are unchanged by the pause, so once ``cfg_enable`` is 1 again the idle controller takes the next report of the lane in turn, which is made after the pause. The decisions read ``cfg_enable`` as the register file holds it in the cycle of the decision. Release 1.2 let a held report start while ``ENABLE`` was 0, so tap commands went on for up to two handoffs after a clear (design review item V22). Keeping the held report through the pause instead would hand it off after the pause with peaks from before it, after software may have retrained the lane (design review item E1). The fix puts one term on the take of a report, one on the start of the held handoff and one on the held report's valid bit. The decisions to hold or replace a report need none, because the valid bit is cleared whatever they decide. It adds no register, so release 1.3 makes it in the metal layers from the spare cells of release 1.2's base layers (section Spare cells). The clock request is unchanged, because a held report keeps the controller's gate open until it is dropped and every offered report opens it.

Release 1.0 let an idle controller take the report of any owed lane. At eight lanes a lane that always reported while another lane's long handoff ran was then never served (design review item X7). With the lane in turn, every report that is taken or held comes from a lane between the last lane taken and each owed lane, so the turn moves towards every owed lane and never past it, and an owed lane is served after at most seven handoffs of other lanes. Without the held report the controller would stay idle and skip every report until the lane in turn reports again, which cuts the share of reports handed off from 0.44 to 0.11 at eight lanes when every handoff lasts 1.05 estimates (design review item V12). With it the share is 0.74. At 2.05 estimates, the length of a handoff of 20 commands at the 1,000-cycle status limit, the share is 0.20 against release 1.0's 0.33, because a second report made during one handoff leaves its lane in turn without a held copy. These shares come from the reference model's schedule tests (``python3 -m pytest -q model``).

An estimate that the loader abandons after ``WINDOW_LIMIT`` makes no report, so a lane in turn whose estimate times out keeps the turn and is served at its next report. The controller keeps a missed bit for each lane for that case. Every abandonment of an enabled lane's estimate after ``WINDOW_LIMIT`` sets its lane's bit, whether or not ``WINDOW_TIMEOUTS`` has saturated, and a report of the lane, taken or skipped, clears it. An abandonment that finds the bit already set also clears the lane's owed bit, so a lane DSP that has stopped sending one lane holds the turn for two of its estimates at most. It does not touch a held report. A core reset clears the owed and missed bits, drops a held report and sets the last lane taken to 7. The interface guide, section Estimates, gives the effect on the lanes.

Unit interfaces
---------------

All units but the ring node's ring side run on ``core_clk`` through their own clock gate and take the core reset synchronously. The top ANDs ``snap_ready``, ``tap_cmd_valid``, ``tap_sts_ready``, ``ring_in_ready`` and ``ring_out_valid`` with the asynchronously asserted reset of their domain, so each unit drives the register behind the port. Every unit drives ``clock_enable``, which must be high in every cycle in which any of its gated registers should change, including the cycle in which a request from another unit arrives. The gate's enable is ``clock_enable`` ORed with the domain's in-reset signal, so that a unit always sees its reset.

A gate's enable must be set up well ahead of the clock edge, so it is a function of registers only and never of an input port of the block. The capture unit and the handoff controller therefore clock the registers that sample their ports from a second clock input, ``port_clk``, which the top ties to the free-running ``core_clk``, and request their gated clock from those registers. In ``snap_capture`` these are the framing registers, ``DROP_LENGTH``, the bank count, the write bank select, the ``snap_ready`` register, the input registers that carry each accepted beat to the bank ports, and the two registers that pass each abandonment after ``WINDOW_LIMIT`` and its lane to the handoff controller, whether or not ``WINDOW_TIMEOUTS`` has saturated, so that the pulse lasts exactly one cycle whatever the capture gate does. In ``tap_handoff`` they are the ``tap_sts_ready`` register and the status registers. Each keeps its synchronous reset. The ``tap_sts_ready`` register resets to 1, so that the AND with the reset synchronizer alone holds the port low during a core reset, and the port rises at the second core edge after ``core_rst_n`` is released, as the interface guide states. The gate enables are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - gate
     - ``clock_enable`` (each ORed with the in-reset signal)
   * - ``u_gate_capture``
     - ``load_start``, a lane to skip, a change of ``cfg_lane_enable``, a beat in the input registers, a pending or running load, the read pipeline, and bank port activity
   * - ``u_gate_engine``
     - ``cfg_enable``, a running estimate or load, twiddle access, and ``abandon_valid``, which can come while ``cfg_enable`` is 0
   * - ``u_gate_xspec``
     - ``xs_valid``, ``nrm_rd`` and the accumulator's own pipelines
   * - ``u_gate_peak``
     - ``prof_valid``, a scan in progress, ``peaks_valid``, and ``prof_ready`` low
   * - ``u_gate_handoff``
     - a handoff in progress, an outstanding command, ``peaks_valid``, a registered status, a held report, the registered time-out pulse from the loader, and an owed bit of a disabled lane

``scripts/check_gate_enables.sh`` elaborates the RTL with Yosys, ties ``scan_en`` and ``scan_mode`` low as the functional constraints do, and traces the input cone of every clock gate's ``ENA`` back to the flip-flops and macros. It fails when any input port of the block lies in a cone, and ``--bad`` shows it refusing a copy of the RTL with ``snap_valid`` put back into the capture enable.

Loader (``snap_capture`` to ``fft_engine``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - signal
     - from
     - width
     - meaning
   * - ``load_start``
     - engine
     - 1
     - one-cycle pulse: set A is free for one window
   * - ``load_valid``
     - capture
     - 1
     - high for 256 consecutive cycles per window loaded
   * - ``load_index``
     - capture
     - 8
     - ``m``; the symbols are samples ``4m`` to ``4m+3``
   * - ``load_symbols``
     - capture
     - 32
     - sample ``4m+q`` in bits ``8q+7:8q``
   * - ``load_done``
     - capture
     - 1
     - high with the window's last ``load_valid``
   * - ``load_first``
     - capture
     - 1
     - with the window's first ``load_valid``: the window is the estimate's first (three stages behind the bank read, like ``load_last``)
   * - ``load_last``
     - capture
     - 1
     - with ``load_done``: the window is the estimate's last
   * - ``load_lane``
     - capture
     - 3
     - the estimate's lane, steady while ``load_valid`` is high
   * - ``abandon_valid``
     - capture
     - 1
     - one-cycle pulse: the loader has abandoned an estimate, after ``WINDOW_LIMIT`` or because its lane has been disabled, also one that had loaded no window
   * - ``abandon_lane``
     - capture
     - 3
     - the abandoned estimate's lane, with ``abandon_valid``

Cross-spectrum products (``fft_engine`` to ``xspec_acc``): ``xs_valid`` is high for 513 consecutive cycles, one bin a cycle in the order 0 to 512, with ``xs_bin`` (10 bits), ``xs_si`` and ``xs_sq`` (34 bits each), the window's block exponent ``xs_exp`` (4 bits), and ``xs_first`` and ``xs_last`` marking the estimate's first and last window. The accumulator reads a bin's words in the cycle in which it arrives and writes them exactly 7 cycles later. Because bins alternate between the bank pairs and 7 is odd, each pair is read and written on alternate cycles. ``acc_done`` pulses once the last window's last write is done, and ``nrm_shift`` (6 bits) holds ``n`` from then until the next estimate's first window.

Normalizing pass (``fft_engine`` pulls from ``xspec_acc``): the engine pulses ``nrm_rd`` with ``nrm_rd_bin`` (10 bits) at most once a cycle, in bin order, and the accumulator answers exactly 4 cycles later with ``nrm_valid``, ``nrm_bin``, ``nrm_re`` and ``nrm_im`` (16 bits each, already shifted by ``n``, not yet conjugated).

Profile stream (``fft_engine`` to ``peak_pick``): ``prof_ready`` from the peak picker says it can take a scan. The engine then raises ``prof_valid`` for consecutive cycles with ``prof_lag`` (10 bits) from ``SPAN - 1`` to ``M + 1`` and ``prof_value`` (16 bits), and ``prof_last`` on the last. The estimate's parameters ``est_lane``, ``est_exp`` (``X``, 7 bits), ``est_max_lag``, ``est_span``, ``est_guard``, ``est_peak_floor``, ``est_keep_floor``, ``est_seed_shift``, ``est_seed_gain`` and ``est_handoff`` are steady from the first ``prof_valid`` to ``prof_last``.

Peak report (``peak_pick`` to ``tap_handoff``): ``peaks_valid`` is high for one cycle with the report, in the first cycle in which the readout copy holds it. The controller takes, holds or skips the report in that cycle by the rules of section Estimate sequence, and counts it in ``handoff_skips`` unless it takes it. The report holds ``peaks_lane``, ``peaks_count`` (4 bits), ``peaks_lag`` (8 x 10 bits, entry ``i`` in bits ``10i+9:10i``), ``peaks_value`` (8 x 16 bits), and the estimate's ``peaks_guard``, ``peaks_keep_floor``, ``peaks_seed_shift``, ``peaks_seed_gain``, ``peaks_handoff`` and ``peaks_exp``, the report's ``X``, which the handoff needs for the seed because the readout copy is replaced by the next scan while a handoff can still run. The peak picker also keeps the last report for readout (``rep_*``), replaced in one cycle at the end of each scan.

Register file (``ring_node`` to the units): ``cfg_enable``, ``cfg_handoff``, ``cfg_windows`` (11 bits), ``cfg_max_lag`` (10), ``cfg_span`` (10), ``cfg_guard`` (3), ``cfg_peak_floor`` (32), ``cfg_keep_floor`` (7), ``cfg_seed_shift`` (6), ``cfg_seed_gain`` (8), ``cfg_lane_enable`` (8), ``cfg_window_limit`` (16) and ``cfg_status_limit`` (16), already clamped. The capture unit returns ``window_timeouts`` and the handoff controller ``status_timeouts`` and ``handoff_skips`` (16 bits each) with the other counters. The capture unit keeps its own copy of ``cfg_lane_enable``, one cycle behind the register, to keep the lane search off the register file's wires. Twiddle access (``ring_node`` to ``fft_engine``): ``tw_req`` is held with ``tw_write``, ``tw_bank`` (2 bits, 0 to 2 for T1 to T3), ``tw_addr`` (8) and ``tw_wdata`` (32) until the one-cycle ``tw_ack``, which comes with ``tw_rdata`` for a read. Tap table readout: ``table_index`` (5 bits) selects the entry that ``table_data`` (32 bits) shows in the same cycle.

Engine pipeline
---------------

Every bank, work and twiddle alike, has the same five-cycle read path. Cycle 0 is the engine's address register (A) in the datapath. Cycle 1 is the bank port register (P) beside the bank, after one cycle of wire. The macro latches P at cycle 2. Its output is caught at cycle 3 by the read register (R) beside the bank, so the 240 ps access never shares a cycle with the long wire. Cycle 4 is the return register (X) at the datapath edge, after one cycle of wire back. The read crossbar (set select and rotation) sits between X and the operand register (O), loaded at cycle 5. Writes go from the write crossbar's output register through P to the macro, so each stage writes the other set a fixed number of cycles after it reads. An assertion in the engine checks that distance for every write of every stage, and another checks that the accumulator never reads and writes one S bank in the same cycle and always writes a bin 7 cycles after reading it.

The routed read and write paths of every bank are listed in the Penstemon-RFE bank path table, which ``make bank-paths`` generates. For every work bank A0 to A3 and B0 to B3 and every twiddle bank T1 to T3 it counts the register stages through the netlist from A to O and from the write register to the macro. For each segment (A to P, write register to P, P to the macro inputs, macro to R, R to X and X to O) it gives the worst setup slack at SS, the worst hold slack at FF, the end registers of those paths, and the longest distance between two connected registers. Every work bank must read in five stages, the twiddle banks must all read in the same number, every bank must write two stages after the write register, and no slack may be negative. The macro input hold slack at FF is counted after the macros' 50 ps hold time, so it shows the early macro clock of R12. Each corner is timed in its own session on the extracted parasitics of the routed block, and a table made on global-route estimates says so in its first lines.

The placer does not hold every P register beside its bank. In set B the address P registers sit about 120 um north of their macros, beside the A registers, so the long wire of that set is the one from P to the macro (124 to 133 um) and not the one from A to P (run bank-grt-cm3-01 on the global route of grt-cm3-02). The slack of those paths is positive, but the short P-to-macro wire assumed under Sizes and margins does not hold for set B.

Clocks, resets and modes
------------------------

``core_clk`` (1.0 ns) drives everything but the ring side of the ring node, which runs on ``ring_clk`` (5.0 ns). The clocks are asynchronous. Each unit but the ring node has its own clock gate, an ``ICGx1`` whose test enable is ``scan_en``.

The crossings are the ring node's request and acknowledge, each through a ``sync_bit``, with the address, data and response held in registers from before the request or acknowledge rises until after it falls, and each domain's reset state as seen by the other, through a ``sync_bit`` each. The constraints bound every path between the clocks by ``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``. One core period is far inside the two destination cycles for which held data is stable before its qualifier is seen, so no bit of a held word can be caught late.

Each reset is asserted asynchronously and released through ``sync_reset`` in its own domain. Its output is the in-reset signal of the domain. Every other flip-flop takes the reset synchronously, because the kit's scan flip-flop has no asynchronous reset, and ``scan_mode`` bypasses the synchronizers. The five handshake outputs are ANDed with the synchronizer output, so they fall as soon as the reset is asserted, even between clock edges.

The four-state reset simulation (``make reset-sim``) runs the final netlist in Icarus Verilog with the kit's cell models and the macro models, and every flip-flop and memory word starts at X. Both clocks run with unrelated phases. Both resets are held low for eight ``ring_clk`` cycles (40 ns) and released between edges, with every input idle and ``scan_en`` and ``scan_mode`` low. The five handshake outputs must stay 0 in reset, and from 40 ns after the release until 140 ns those five and ``snap_req_lane`` must never be X or Z. The simulation covers R1 of the design review, and ``make reset-sim-bad`` shows it refusing a netlist with the tap handoff clock gate held shut.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en = 0``, ``scan_mode = 0``
     - ``core_clk`` 1.0 ns, ``ring_clk`` 5.0 ns, no clock groups
   * - ``shift``
     - ``scan_en = 1``, ``scan_mode = 1``
     - both 10.0 ns

Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with 5% derates early and late on cells and nets, and 10% on the macros, which have only a typical view. Both modes are timed at SS (0.63 V, 100 C), TT and FF. Setup binds at SS and hold at FF.

Full scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``: chain 15 holds the 324 ``ring_clk`` flip-flops alone and chains 0 to 14 the 13,662 ``core_clk`` ones, gated or not, stitched by placement in vertical strips of equal count, in the order of the scan ports on the south edge (910 or 911 flip-flops a chain in release 1.1's netlist, run closing-16). Each chain starts and ends on a port register of its own clock, a flip-flop that a functional port reaches already, the free one nearest to the chain's scan port, so that the scan ports add no register to those from whose mean clock arrival the port budgets count; buffers beside the two ends drive the long links into and out of the strip. Every chain stays on one clock, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. The scan flip-flop has only an inverted output, so each chain inverts at every stage. The scan ports stand in the RTL, with ``scan_out`` tied low there, and the layout connects them. Each scan port keeps a fifth of its chain's clock period outside the block in ``func`` (200 ps on chains 0 to 14, 1.0 ns on chain 15) and 2.0 ns in ``shift``, with a minimum delay of 0 ps.

Port budgets and boundary conditions
------------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - snapshot
     - ``core_clk``
     - 400 ps
     - 450 ps (``snap_ready``, ``snap_req_lane``)
   * - tap command and status
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ring in and out
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns

``snap_req_lane`` takes the tap link's 450 ps because it crosses the same lane DSP cluster. The budgets count from the mean clock arrival at the block's registers, so a port register has the period less the budget, the uncertainty and its own skew from that mean.

The top drives every input through a boundary repeater and loads every output with one. The constraints model this as a ``BUFx4_ASAP7_75t_L`` driving each input, clocks included, and 4 fF on each output: about 0.6 fF of repeater input and 15 um of stub at about 0.2 fF/um.

The write register loads exactly 14 cycles after the read's A with three complex multipliers and 15 with two, and the macro writes 2 cycles later. A stage issues one butterfly a cycle, or two in three cycles with two multipliers, and the next stage starts 16 cycles after the last read (17 with two multipliers), once the last write and its scaling OR have landed. An assertion checks that no stage starts while a write is in flight.

The cross-spectrum pass issues bins 0 to 512 on consecutive cycles, and its products leave 10 cycles after each read. The accumulator takes a bin into its bank port registers at the end of the cycle in which it arrives, so the macros read its words in the next cycle and write them exactly 7 cycles after that. Between the read register and the write port register, the accumulator aligns the products, adds the low and the high 32 bits in separate cycles and clamps the sum to the signed 64-bit range. During the last window it ORs the magnitudes of the words it writes, and it takes two more cycles after the write of bin 512 to form ``n``, so ``acc_done`` comes in the 11th cycle after bin 512 arrives.

The normalizing pass pulls one bin a cycle, with a gap after each of the 204 bins whose two positions share a bank, and takes 717 cycles. A read of bin ``k`` in cycle ``t`` is answered in cycle ``t + 4``. The output registers of the pass sit beside the S banks, and the engine takes the answer into a return register at the datapath edge.

The next window's ``load_start`` pulses when the cross-spectrum pass starts, and the next estimate's first one when the inverse transform ends, provided ``cfg_enable`` is 1. An idle engine, after a reset or after an inverse transform that ended with ``cfg_enable`` at 0, pulses it in the first cycle in which ``cfg_enable`` is 1. The ``est_*`` copy is taken when the normalizing pass starts, and ``est_exp`` when the inverse transform ends. When ``SPAN - 1`` lies beyond ``M + 1``, the stream carries the single lag ``SPAN - 1`` with ``prof_last``, and no lag is a candidate.

Window budget
-------------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles, three multipliers
     - cycles, two multipliers
   * - one transform stage (256 butterflies and 16 of drain)
     - 272
     - 401
   * - cross-spectrum pass
     - 513
     - 513
   * - window within an estimate (five stages, the pass, one cycle)
     - 1,874
     - 2,519
   * - normalizing pass
     - 717
     - 717
   * - estimate at ``W = 4``
     - 9,866
     - 13,064
   * - per window at ``W = 4``
     - 2,466
     - 3,266

The figures come from the engine's cycle counts in simulation. The limit is 2,700 cycles a window at ``W = 4``, so only three multipliers meet it. The requirements allow two or three, and two would save only 5,755 cells at synthesis (run size-cm2), so ``COMPLEX_MULTIPLIERS`` stays 3. The loader's 256 cycles overlap the cross-spectrum pass and the profile stream, and the handoff overlaps the next estimate.

Floorplan
---------

The outline follows the synthesized netlist at 50% utilization and a 3:2 ratio with the long edge west. With ``COMPLEX_MULTIPLIERS = 3`` the first synthesis gave 10,564 um2 of standard cells and 9,784 um2 of macros, so the core is 164.4 um wide and 247.6 um high (40,698 um2) and the die 166.5 x 249.8 um (run place-cm3-01). The outline is fixed at RTL freeze. Coordinates below are the core's, from its south-west corner.

The utilization is judged on the netlist as the floorplan stage hands it to placement. Since release 1.1 that stage first removes the synthesized buffers that drive no port (6,818 in release 1.1's netlist), the fanout trees that ABC builds before any cell has a place. Placement's electrical repair removed about as many of them before (6,750 in run signoff-04) and builds the trees again from the placed loads. With them removed, release 1.1's netlist starts at 49.67% in the frozen die (10,432 um2 of cells and 9,783 um2 of macros over 40,698 um2); with them it started at 50.89%, above the 50 +- 0.5% band, after the change for review item X7 had added about 176 um2 of cells. The buffers that drive a port stay, so that no two ports share a net.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - region
     - contents
     - orientation
   * - west, x 1 to 34
     - C1 at y 78, C0 above it at y 125, and a 12 um strip east of them for the snapshot input registers, bank port registers and loader
     - MY, pins facing east
   * - north, y 197
     - set A as two mirrored pairs at x 57, 75, 83 and 102, each pair sharing a pin channel that holds its P and R registers
     - MY, R0, MY, R0
   * - south, y 6
     - set B, the same way
     - MY, R0, MY, R0
   * - east of centre, x 125
     - T1, T2, T3 stacked at y 56, 99 and 143
     - R0, pins facing west
   * - east edge, x 149
     - S0 to S3 stacked at y 41, 84, 127 and 171, with the accumulator west of them
     - R0, pins facing west
   * - centre
     - crossbars, butterfly, multipliers, sequencer
     -
   * - north-west and south-west
     - peak picker and tap handoff beside the tap pins; ring node and register file beside the ring pins
     -

Every fakeram has its pins on its west edge, on M4, so each faces the logic that it serves, and no macro is turned by 90 degrees. Each macro has a 2 um keep-out. The snapshot pins (265) take the west edge beside the capture banks on M4 and M6 and cross the banks on M6, the only horizontal layer above the macros that the block may use. The tap pins (68) take the west edge's northern quarter. The ring pins (132) take the south edge's western half, with scan, clocks and resets (38) east of them.

Port buffers
~~~~~~~~~~~~

Every signal port meets the logic through a buffer of its own, so that a port's timing and pin capacitance do not follow the logic behind it. The detailed placement stage adds them after scan stitching and before electrical repair, so that repair, the clock tree and both routers see them. An input's buffer is a BUFx6f at the centre of its loads, which leaves the long wire from the edge to the outside driver, and an output's buffer stands at its pin. A port counts as buffered when one buffer or inverter is all that it drives, and an output when one buffer or inverter drives it and nothing else in the block reads its net. Clock ports are left to the clock tree.

The buffers are named ``port_buffer_N`` and drive or are driven by ``port_net_N``. Repair may size them, and the clock tree stage's hold repair may put a delay buffer between a scan input and its port buffer, so they carry no dont_touch. The ECO checks every port again and buffers any that lost its buffer on the way, as ``eco_port_buffer_N``. A run record that finds such a buffer says why.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix change only the metal layers. They stand in clusters, each sized for the fixes that the block's control logic would need: a next-state term of the handoff controller or the sequencer, an enabled bit of the ring registers, a compare or guard term of the peak picker, and the gating of a valid or ready in the capture unit.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - cell
     - count
     - typical use
   * - INVx2
     - 2
     - an inversion, or an inverter pair that delays a hold path
   * - NAND2x1, NOR2x1
     - 2 each
     - gating and decoding
   * - AOI22x1
     - 1
     - a 2:1 multiplexer with an inverted output, such as a register's enable
   * - OAI21x1
     - 1
     - a set or clear term of a state bit
   * - XOR2x1
     - 1
     - a counter bit or an equality compare
   * - AND2x2
     - 1
     - a qualifying term with some drive
   * - BUFx4
     - 1
     - drive for a long or heavily loaded net
   * - SDFHx1
     - 2
     - a state bit, or a delayed copy of one, with the scan input of every other flop of the block
   * - TIELOx1
     - 1
     - holds every spare input of the cluster at 0

The 13 spares of a cluster are LVT, so that a fix on a 1 GHz path can meet timing. Every input, a flop's D, SI, SE and CLK included, is on the cluster's tie net, and every output is left open. A spare flop's clock is held low, so that it draws no clock power and loads no clock net. A fix that uses one connects its CLK to a leaf net of the same clock and the same clock gate as the registers that the fix joins (``port_clk`` for the capture unit's port registers, ``ring_clk`` only inside the ring node's ring side), never simply to the nearest leaf, and is timed again with that leaf's added load. The flops have no reset pin, since every reset of the block is synchronous, so a fix builds its reset into the D term. An unused spare flop is on no chain. A fix that uses one also connects its SI and SE into the nearest chain of the same clock, which is a metal-only change too, and the chain lengths in the scan checks are updated with it.

A stage right after global placement creates the clusters. Their number is 1% of the logic cells at that point divided by 13 (62 clusters and 806 spares for release 1.1's netlist). The first five clusters are seeded at the centre of the cells of the handoff controller (``u_handoff``), the sequencer (``u_engine.u_sequencer``), the ring registers (``u_ring.u_registers``), the peak picker (``u_peak``) and the capture unit (``u_capture``). Each further cluster goes to the 5 um bin of placed cells that lies farthest from every cluster so far. The clusters then follow the cells, stay out of the macros and their keep-outs, and are spread most evenly where the cells are dense. Detailed placement legalizes them with the other cells, and dont_touch keeps repair and resizing away from them and their tie nets.

The final block must keep every logic cell within 25 um of a cluster's centre, about a tenth of the core's height, and spares of at least 0.8% of the logic cells, because repair and the clock tree add cells after the clusters are counted. ``make check-spares`` measures both on the routed database, together with each cluster's cells and ties, and checks that every spare flop in use clones a register (its D reaches that register's D net through spare buffers), sits on a leaf net of that register's clock root (the clock gate or port found through the tree's buffers), takes SE from ``scan_en`` and SI from a chain flop.

The spares are named ``spare_NN_CELL_K`` (cluster, cell without its library suffix, index within the cluster), such as ``spare_07_NAND2x1_1``, and the tie net ``spare_NN_tie``. A metal-only change finds them by the pattern ``spare_*``, takes the nearest cluster by location, moves the inputs that it uses from the tie net to its own nets, and routes only the nets that it touched.

Release 1.3 is such a change, made by ``make metal``. ``scripts/eco_patch.py`` simulates the base's final netlist and the resynthesized netlist of the new RTL on the same 4,096 random register states, with registers, macros and ports matched by name, and lists every register input, clock gate enable, macro input and output port whose value differs. It mends them in rounds. Each round replaces one signal of the base, at the loads that lead to differing points, by a two-input function of that signal and a register that the new netlist reads there and the base does not, and takes the replacement that mends the most points and breaks none. Where every load of a buffer tree's branch is replaced, the patch feeds the branch at its first buffer, so the spare drives a few buffers and the tree keeps its drive. The states set their bits with chances from 1/1024 to 1023/1024, so that states in which a whole group of bits is 0 or 1, such as no lane owed, come up often, and the patch is checked again on the states of a second seed. Random states are no proof, and sign-off's ``equiv`` is: with uniform states alone, the search once took a signal for another that differs only when no lane is owed, which ``equiv`` and the gate-level bench found (run metal-13-02). Each replacement becomes two spares (an inverter and a NOR2, or a NOR2 and an inverter) from the nearest cluster that has them free. Where the replacement is the signal OR the cleared enable and a NAND2 drives the signal, ``make metal`` builds it instead as a spare NAND2 of the same two inputs, with a spare AND2 putting the enable on the input that has more setup slack, so the later input passes one gate as in the base, and the loads of the complement keep their NOR2. Each register that the patches read is cloned by a spare flop from the cluster nearest the patches, because the register can stand far from them with a late clock (``cfg_enable`` stands 140 um from the handoff controller). The clone takes the register's D net, carried by spare BUFx4 cells (one beside the register, one beside the clone and one every 60 um between), and the leaf net of the register's own clock gate that passes nearest to it, so it holds the register's value in every cycle. It joins the nearest chain of ``core_clk`` ahead of a flop whose SI comes straight from the flop before it, on a link whose two flops share its clock leaf where one exists, because a link clocked earlier missed hold into its SI, and the metal stage writes the chain list with it. Sign-off's ``equiv`` proves the result against the resynthesized netlist. The script stops when a register is added or removed, since no metal-only change can make one without using a spare flop.

The floorplan's utilization is judged without the spares, which come after it. The final utilization is given with and without them, and ``make check-layout`` counts the spares and their ties apart from the logic cells in the size and in the SLVT share. The spares serve no function until a fix uses them. They are kept for fixes that then need no new base layers.

Layers and reserved tracks
--------------------------

Signals and clocks use M2 to M7 (M1 inside cells). The chip reserves every third M7 track over the block for its lane buses: M7 runs north to south on a 64 nm pitch from x = 16 nm, and the tracks ``3k`` are blocked over the whole die before routing (868 of the 2,602 tracks). The power grid and the abstract leave them free too. A wider M7 wire needs 72 nm of spacing and would take a reserved track, so every M7 wire of the block, power included, is minimum width on an unreserved track.

A reserved track is free when no M7 shape of the block comes closer than 0.048 um to its centre line. An edge at exactly 0.048 um is allowed, because a minimum-width wire on the next track has its edge there. ``make check-m7`` applies this rule to every M7 shape of the routed DEF (net wires and patches, special wires, via enclosures, pins and fill) and to the pin and obstruction shapes of the LEF abstract. The routing blockages that reserve the tracks are not counted.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical mesh, and the macros' feed from their M4 supply pins
     - 0.12
     - 5.4
   * - M6
     - horizontal mesh
     - 0.288
     - 5.4
   * - M7
     - supply pins: a VDD and a VSS strap on the two unreserved tracks after each reserved one
     - 0.032
     - 10.752 (168 tracks)

The top feeds the block from M8 over the M7 straps. Static IR drop must stay within 3% on VDD and VSS at the workload's power, with 3 mW for each 64x256 and 256x64 macro and 2 mW for each 256x32 macro. At placement, before the clock tree, 99.9% of the VDD nodes dropped less than 6 mV (0.8%) when fed over every M7 strap (run ir-cm3-01). The worst nodes sat at the clock gates, which drive their whole gated clock net until the tree exists.

The M7 straps are the block's supply pins and the feed points of the IR drop analysis. ``make check-layout`` reads them from the final database and ``make check-m7`` from the abstract. Every pin must be 0.032 um wide on an unreserved track, with the VSS strap one track east of each VDD strap on the first track after a reserved one. The pairs repeat every 10.752 um, the outermost pairs lie less than one pitch from the core edges, VDD and VSS have equal counts, and the pins span the core height. The abstract's pins must equal the routed DEF's. The grid has 16 pins a net, from x = 3.152 to 164.496 um.

Leakage and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip carries 64 instances of the block, so its leakage counts 64 times. The requirements limit SLVT to 28% of the cells for that reason, and LVT is unrestricted. Synthesis maps with all three flavours, and placement, the clock tree and the ECO repair with all three.

After detailed routing a stage moves cells to their RVT twins where slack allows. A twin has the same footprint and pins, so that no wire moves. The stage times the functional mode at SS and FF on the extracted wires of the detailed route and swaps in rounds, from cells with 400 ps of setup slack at SS down to 35 ps. A cell goes back, and stays LVT or SLVT, when a round leaves a path through it under 25 ps of setup at SS (10 ps above the ECO's 15 ps, because the ECO's routing moves wires) or under 10 ps of hold at FF, or when it drives a net over 300 ps of slew or over its capacitance limit. The path's capture flop counts as a cell on it, so every swapped flop keeps 10 ps of functional hold at FF after the stage.

Slower gates only add hold slack, but an RVT flop needs more hold time than its LVT twin: 3.4 ps more at FF on the SI pin of SDFHx1 at 20 ps of clock slew (7.29 against 3.88 ps in the kit's Liberty). A flop is therefore tried only with 5 ps of functional hold at its D pin, and one that ends under 10 ps goes back. The SI pin's hold checks hold only with SE high, so the functional constraints, which hold ``scan_en`` low, do not time them. Shift hold is left to the ECO, which times both modes at SS and FF and repairs setup to 15 ps at SS and hold to 10 ps at FF in each. The shift mode's clock reference lies up to 10 ps from the functional one. Hold binds at FF, so the stage does not time it at SS or TT, and sign-off judges every corner.

A floor of 25 ps, which covered the shift mode's offset inside the stage, kept 9,817 of the 13,986 scan flops LVT (run closing-24) and left the cells' leakage at SS 27% below release 1.1's after the ECO. The floor of 5 ps moves 18,019 cells on the same detailed route and leaves the cells' leakage at SS 54% below release 1.1's after the ECO, with setup at SS and hold at FF still at the ECO's margins (runs closing-25 and closing-26). The stage itself only lowers the SLVT share, and the ECO's SLVT swap acts only on paths within its setup margin, so ``make check-layout`` gives the share of the final block.

The clock network keeps its cells (tree buffers, clock gates and the macros' clock delay cells), because the skew at the port registers and the macros' clock lead were closed on them and no measurement shows room there. The synchronizers keep theirs, because their settling time is not part of the setup slack. The port buffers keep theirs, since they set the block's port timing and its Liberty model, and the spares stay LVT by plan.

``make leakage`` reports the routed block's leakage at SS (0.63 V, 100 C) and at TT (0.7 V, 25 C) by flavour, spares and macros apart. The fakeram macros have a single Liberty view at 25 C, so their leakage (128.9 uW each, 2.19 mW for the 17) is the same at both corners and is an estimate. That is more than half of the block's leakage at SS, so no change to the standard cells can halve the block's total. The recovery is therefore judged on the standard cells' own leakage, and both figures are given.

Decoupling
~~~~~~~~~~

The block carries no decap cells. Its free sites hold plain filler, which has no capacitance to speak of. The flow has no dynamic voltage drop analysis to size decoupling against, and the kit's decap cells have not been taken through the block's DRC and LVS. The dynamic drop of the block is therefore not analysed, and the top must provide the decoupling that the block's switching needs.

Sizes and margins
-----------------

A bank read at the slow corner takes 240 ps (the typical 218 ps with the 10% derate), so the cycle from the macro to R has about 680 ps left after the uncertainty and the register's setup, and the wire cycles A to P and R to X have about 900 ps each for up to 140 um of wire. The macros' clock pins run at least 45 ps ahead of their P and R registers at the fast corner, so that the macros' 50 ps input hold is met without hold buffers on the short P-to-macro wires. That offset lengthens the macro-to-R cycle by the same amount and shortens the P-to-macro one, which has most of the period to spare.

Planned cells
~~~~~~~~~~~~~

The planned size is counted from the registers of each unit and the logic in front of them. A flip-flop is one cell, the kit's DFFHQNx1, whose only output is inverted, so a register that feeds another register, a macro or a port also takes an inverter. Every other cell is counted with the registers that it feeds. The cost of each kind of logic is measured on the synthesized netlist, over register groups that hold that kind alone, and the complex multiplier is synthesized by itself with the flow's settings. Synthesis maps every adder to plain gates, because the flow gives no adder map, and ABC maps the whole block with its speed script at the end (``-noabc`` leaves out only the early ABC pass of Yosys). A 16-bit adder bit then costs about three cells besides its flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - logic in front of a register bit
     - cells a bit
     - measured on
   * - none, register feeding logic
     - 0
     - capture input registers
   * - none, register feeding a register
     - 1.00
     - twiddle and y0 delay
   * - synchronous reset
     - 1.31
     - engine tag pipelines
   * - load enable
     - 2.65
     - handoff report, X registers
   * - reset and load enable
     - 3.84
     - engine parameter copy
   * - 16-bit saturating counter
     - 3.50
     - seven event counters
   * - one of two sources, or hold
     - 4.47
     - capture read registers
   * - one of up to five sources
     - 4.27
     - butterfly block shift
   * - one of eight sources
     - 12.43
     - O registers
   * - 16-bit adder
     - 2.91
     - butterfly adders
   * - 33-bit adder
     - 4.41
     - accumulator low halves
   * - 64-bit shift by 0 to 30
     - 5.36
     - accumulator alignment
   * - magnitude compare, a bit of operand
     - 2.09
     - peak list compares
   * - one of 50 offsets, one-hot
     - 45.71
     - accumulator output
   * - one of 64 entries, one-hot
     - 50.18
     - peak walk probe
   * - one of 32 entries
     - 67.29
     - tap table read
   * - complex 16x16 multiplier
     - 6,931 cells with 582 flip-flops
     - synthesized alone

Run ``python3 scripts/size_plan.py --netlist build/flow/results/1_synth.v`` to print the plan register group by register group. It also measures the costs above again on the netlist, beside the recorded ones, and counts the netlist by unit. The flat netlist keeps hierarchical names only on flip-flops, clock gates and macros, so the script shares every other cell among the register groups that its outputs reach. Of the 81,865 cells, 1,571 reach more than one row and are split evenly, and 69 that reach only ports go with the registers that drive them, so the rows add up to the synthesis report's count. ``--measure FOLDER`` synthesizes the multiplier again.

.. list-table:: Planned cells of the RTL of 3a07466, synthesized cells of run signoff-04
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - unit
     - contents
     - flip-flops planned
     - cells planned
     - cells synthesized
   * - capture
     - C0 and C1 port and read registers (2 x 256 bits each), input registers, loader, lane search, counters
     - 1,599
     - 6,387
     - 6,958
   * - bank ports
     - P and R registers of 11 banks: 8 address, 32 write and 32 read bits each
     - 836
     - 3,153
     - 3,522
   * - read crossbar
     - X registers of 11 banks, 4 x 32-bit O registers each fed from 8 banks
     - 576
     - 3,196
     - 3,188
   * - butterfly
     - block shift, 16 adders of 16 bits, twiddle and tag delay
     - 744
     - 2,418
     - 2,364
   * - multipliers
     - 3 complex 16x16 multipliers, their operands and pre-adders, round15
     - 2,093
     - 22,679
     - 21,788
   * - write crossbar
     - 4 x 32-bit write registers fed by stage, loader and normalizing pass, y0 and tag delay
     - 452
     - 2,510
     - 2,562
   * - engine control
     - sequencer, load packer, normalizing writer, address and tag pipelines, parameters, outputs
     - 875
     - 3,773
     - 3,780
   * - accumulator
     - S0 to S3 port and read registers, two 64-bit lanes, normalizing shift and output
     - 1,841
     - 8,504
     - 8,147
   * - peak list
     - 64 x 26-bit sorted candidate list and its 64 compares
     - 1,948
     - 11,794
     - 11,980
   * - peak walk
     - 64-way probe, take decision, taken peaks, readout copy, floor
     - 961
     - 6,196
     - 6,673
   * - handoff
     - report, 32 x 20-bit tap table, seed product, commands and counters
     - 1,329
     - 5,802
     - 6,009
   * - register file
     - parameters with clamps, read decode, tap table read
     - 230
     - 2,774
     - 2,753
   * - ring node
     - input queue, output and response flits, held request, synchronizers
     - 457
     - 1,908
     - 2,049
   * - top
     - clock gates, reset and state synchronizers
     - 8
     - 48
     - 90
   * - total
     -
     - 13,949
     - 81,142
     - 81,865

The plan comes within 1% of the synthesized total and within 12% for every unit but the top level. The multipliers take 27% of the block and the sorted list with its compares 15%, and a register bit with its inverter, hold or reset costs two to five and a half cells, so the requirements' estimate of about 50,000 placed cells is too low. The synthesized netlist has 13,703 flip-flops, 246 fewer than planned, because synthesis removes constant and unused bits and the netlist predates the 16-bit ``HANDOFF_SKIPS`` counter.

The stages after synthesis change the count as below. Scan replaces each flip-flop by a scan flip-flop one for one, so it adds only its scan enable tree and the scan-out buffers.

.. list-table:: Cells by stage, database of run signoff-04
   :header-rows: 1
   :widths: 18 12 70

   * - stage
     - cells
     - change
   * - synthesis
     - 81,865
     - 13,703 flip-flops
   * - placement
     - 79,341
     - 6,750 synthesis buffers removed, and 3,545 repair buffers, 670 scan enable and scan-out buffers and 11 tie cells added
   * - clock tree
     - 84,478
     - 990 clock buffers (171 of them macro clock delays) and 4,134 hold buffers added, 13 cells of setup repair
   * - global route
     - 84,671
     - 193 hold buffers
   * - ECO, final
     - 85,025
     - 342 hold buffers and 12 port buffers

The plan for the placed block takes these stages as ratios. Placement keeps 0.969 of the synthesized cells, the clock tree adds 0.072 cells a flip-flop, hold repair 0.341 a flip-flop, and repair and ECO 25 cells. The planned 81,142 cells and 13,949 flip-flops thus give 84,426 placed cells, and the plan is about 84,000. Hold repair is the least certain stage, with 1,726 buffers in run trial-cts-root-tap and 4,669 here.

``make check-layout`` counts the placed logic, clock tree, buffer and tie cells, and leaves out fill, decap, taps and macros. It reads "about 84,000" as 63,000 to 105,000, 25% either way, and the final database of run signoff-04 passes with 85,025 cells (1.012 of the plan). That window takes either multiplier count and the spread of hold buffers between runs, but it would not notice the loss of any one unit smaller than the multipliers. ``make check-layout-bad`` removes 30% of the counted cells in memory, as in a netlist that lost part of its logic, and the check then reports the size miss besides the SLVT and supply pin misses. The same check limits SLVT cells to 28% of the counted cells, and it reports the final utilization of cells, taps and macros over the core as a figure, since 50% is the floorplan's starting value.

Tap handoff protocol check
--------------------------

The tap link was model-checked with Murphi before the handoff controller was written, at two lanes of two taps, with core resets at any point, stale status and taps that converge in the middle of a handoff. Because accumulation never waits for the controller, the model also makes peak reports in lane rotation at any point of a handoff, and it follows the skip and owed rules of section Estimate sequence, including disables through ``LANE_ENABLE``. The model, its properties, its results and its scenarios are described in the Penstemon-RFE tap handoff model, and the bench replays the first twelve scenarios. Its findings are the keep test on the ``FREEZE`` status, the handoff after every report that is taken, ``tap_sts_ready`` held high, and the timing bound that keeps stale status away from new commands, all stated in the interface guide's section Tap link. The controller reads its tap table only after the four queries of a handoff have written it, and nothing else writes it, so no cycle-level model of a table pipeline is needed.

The two-lane model follows the rule of section Estimate sequence with the held report and the pause of ``cfg_enable``, and assumes that every handoff ends within three estimates, so that at most two reports find it running. Under that assumption no lane is skipped more than three times in a row while it is enabled, and a lane makes at most five reports while one of its taps is frozen before its next handoff releases the tap, both counted from the last set of ``ENABLE``. A planted fault that takes every report and holds none breaks the skip bound. It does not model abandoned estimates, and a ``LANE_ENABLE`` bit pulsed to 0 between two reports of its lane breaks the skip bound (planted setting ``pulsed_enable``), so software must leave a lane disabled for at least one of its estimates.

The model clears ``CONTROL.ENABLE`` before or after any report and sets it again before the next estimate reports, so a pause holds at most one report, and it checks that no handoff starts while ``ENABLE`` is 0. Release 1.2's rule fails this check in two ways, each kept as a planted setting. A report held before a clear starts its handoff when the running one ends (``held_ignores_enable``), and an idle controller takes the report of an estimate that finishes after a clear (``take_ignores_enable``). The tap handoff model gives both counterexamples as scenarios 16 and 17, written so that the bench can replay them. The fairness bounds need ``ENABLE`` to return to 1, because a clear at every estimate of the lane in turn leaves both lanes without a handoff. Counted through a pause that only drops a held report, the bounds rise to five skips and six reports. ``bash formal/run_models.sh`` explores 11,940,821 states of the two-lane model in 148 s with no error, and ``bash formal/run_models.sh --check-faults`` catches each of the 22 planted faults and settings of both models.

A second model, ``owed_turn``, follows the reports of eight lanes in steps of 0.05 estimates, with handoffs of 0.45, 1.05, 1.45, 2.05 or 2.45 estimates drawn at every handoff, which covers X7's schedule, abandoned estimates of 0.5 to 1.5 estimates with no two in a row on one lane, and one lane whose lane DSP may stop for good. It proves that an owed lane is skipped at most 10 times in a row before its handoff, and that at most 27 reports in a row get no handoff, both bounds tight. The same run explores 15,792,502 states in 68 s with no error. With release 1.0's rule (planted fault ``any_owed``) lane 0 of X7's schedule is never served, and without the give-up after two abandoned estimates (``no_give_up``) a stopped lane in turn stops every handoff. The tap handoff model gives the counterexamples and what each model leaves out.
