.. ============================================================================
.. units-hub.rst : hub and top-level units
.. ============================================================================

=========================
Incheon-CTU hub and top
=========================

1. Design
=========

The top ``ctu`` contains the four port partitions ``u_port0`` to
``u_port3``, the scheduler ``u_sched`` and the hub ``u_hub``, and nothing but
wires between them. The hub holds every register of the device in the core
domain, the APB4 slave on ``apb_pclk``, the reset synchronizers and the test
fan-out. Configuration lives on ``core_clk``, so that a reset of the APB
domain alone leaves traffic running.

An APB access is carried into the core domain by a four-phase level
handshake. The slave captures the address, write data, strobes and direction,
raises ``request`` and holds all of them until the acknowledge has risen and
fallen again. The register file captures the fields on the synchronized
rising edge of the request, decodes them, writes, registers the read data and
raises ``acknowledge`` one cycle later. The slave ends the transfer on a high
synchronized acknowledge, with the read data and the error flag that the
register file holds stable while the acknowledge is up. A normal access takes
three wait states at 100 MHz and 1 GHz.

2. Modules
==========

The hub is built from the modules in the table below, one a file.

======================  ==========  ===============================================
Module                  Clock       Contents
======================  ==========  ===============================================
``ctu``                 both        partition instances and the nets between them
``ctu_hub``             both        reset synchronizers, slave, register file, test
``ctu_apb_slave``       apb_pclk    APB4 transfer control, request, ``irq`` output
``ctu_regfile``         core_clk    decode, registers, command pulses, read mux
``ctu_event_counters``  core_clk    ``COUNT[P][K]`` and ``RELEASES``, 32-bit
``ctu_reset_sync``      either      two flops, asynchronous assertion, test bypass
``ctu_sync``            either      two-flop synchronizer
======================  ==========  ===============================================

The register file runs its accesses through four stages of one core cycle
each, shown in the table below.

=======  ==================================================================
Stage    Work
=======  ==================================================================
0        request edge seen, fields captured
1        address decode and access check, error flag registered
2        register write, command pulses (``PRESET``, ``RETRAIN``, ``MBIST``)
3        read mux, read data registered
4        ``acknowledge`` raised
=======  ==================================================================

``cfg_cycle_sel`` is driven from the captured address from stage 1 on, and
``cycle_readback`` is read in stage 3. The scheduler may therefore register
the readback up to twice.

3. Crossings
============

Every signal between ``apb_pclk`` and ``core_clk`` is listed in the table
below, with the instance that receives it under ``u_hub``.

=========================================================  ===========  ===========  ==============  ================================================
Signal                                                     From         To           Kind            Receiver
=========================================================  ===========  ===========  ==============  ================================================
``request``                                                apb_pclk     core_clk     synchronizer    ``u_regfile.u_request_sync``
``request_write``, ``request_addr``, ``request_wdata``     apb_pclk     core_clk     qualified data  ``u_regfile.command_*``, enabled by the
                                                                                                     synchronized rising request
``request_strb``                                           apb_pclk     core_clk     qualified data  as ``request_write``
``acknowledge``                                            core_clk     apb_pclk     synchronizer    ``u_apb_slave.u_ack_sync``
``response_rdata``, ``response_error``                     core_clk     apb_pclk     qualified data  ``u_apb_slave.apb_prdata`` and ``apb_pslverr``,
                                                                                                     enabled by the synchronized acknowledge
``irq_core``                                               core_clk     apb_pclk     synchronizer    ``u_apb_slave.u_irq_sync``
``core_rst_n``                                             pin          core_clk     reset           ``u_core_reset``
``apb_presetn``                                            pin          apb_pclk     reset           ``u_apb_reset``
``core_rst_n``                                             pin          apb_pclk     reset           ``u_core_reset_flag``, then
                                                                                                     ``u_core_ready_sync``
``apb_presetn``                                            pin          core_clk     reset           ``u_apb_reset_flag``, then
                                                                                                     ``u_apb_ready_sync``
``core_ready``                                             apb_pclk     core_clk     synchronizer    ``u_core_ready_return``
=========================================================  ===========  ===========  ==============  ================================================

The two reset flags are set asynchronously by the foreign reset pin and then
pass a plain ``ctu_sync``, so the logic that reads them sees a change only at
its own clock edge. The output of ``u_core_reset`` is the register that
drives ``rst_n`` of every partition, and each partition registers it again.

4. Resets
=========

While ``core_ready`` is low in the APB domain, an access ends with
``apb_pslverr`` after one wait state and has no effect, and an access that
waits for its acknowledge is ended the same way with its request dropped.
``core_ready`` falls at the second ``apb_pclk`` edge after ``core_rst_n``
falls and rises at the fourth edge after ``core_rst_n`` rises. Each is one
edge later when the pin changes too close to the first edge for the
synchronizer. The register file ignores a request that is already up when
its reset ends, because the previous value of the synchronized request
resets to one.

The APB side can still launch a request at the first two or three edges
after ``core_rst_n`` falls, and after a short core reset such a request reaches a
register file that has already left reset. The register file therefore
refuses every request until ``core_ready``, returned through
``u_core_ready_return``, has been seen low for three ``core_clk`` cycles,
and latches the refusal with the request at its rising edge. A request
launched at the edge at which ``core_ready`` falls passes its own
synchronizer at most one cycle after the returned copy, so one cycle is
kept in hand. A refused request is acknowledged with ``response_error`` set
and changes nothing, so the access ends with ``apb_pslverr`` whichever side
ends it. The refusal ends before ``core_ready`` rises again, because
``core_ready`` stays low for at least two ``apb_pclk`` cycles, against
about five ``core_clk`` cycles needed to see it and end the refusal.

During an APB reset the slave returns to idle and drops ``request``, the
register file holds ``acknowledge`` low, and ``irq`` is low. A write that has
already reached the register file when the APB reset arrives still takes
effect, but no response is given for it.

In ``test_mode`` every reset synchronizer passes its reset pin straight
through, so scan controls the resets. The hub's scan outputs are tied low in
the RTL, because the hub chains (20 on ``apb_pclk``, 21 and 22 on
``core_clk``) are stitched in the layout flow.

5. Register details
===================

The rules below complete section 6 of the Incheon-CTU interface
specification where it leaves the behaviour open.

- An address with ``apb_paddr[1:0]`` not zero is not listed, so the access
  ends with ``apb_pslverr``.
- A read of ``PRESET`` or ``RETRAIN`` returns zero without an error, and
  ``MBIST[0]`` reads as zero because the start is a pulse.
- A command register takes bytes whose strobe is low as zero. ``PRESET`` is
  carried out only when ``apb_pstrb[0]`` is set, and the domain check applies
  only then.
- A write to ``RELEASES`` or ``COUNT`` clears the bytes whose strobe is set,
  whatever the write data. A write to ``IRQ_STATUS`` clears set bits only in
  strobed bytes.
- The ``LANE_MAP`` permutation check applies to the value after the strobes
  are applied, so a write without ``apb_pstrb[0]`` succeeds and changes
  nothing.
- Port events, ``fabric_error`` and ``release_event`` are registered once
  in the hub, so a counter or interrupt bit follows its event by one cycle.
  ``fabric_error[P]`` comes from the scheduler and counts in
  ``COUNT[P][7]``.
- ``IRQ_STATUS[3:0]`` and ``[7:4]`` are set by each port's link-error and
  link-down events, bit 8 by a sequence-error event, bit 9 by an
  uncorrectable-error event of any port and bit 10 by a fabric error of any
  port.
- ``MBIST[8]`` is the AND of the four ports' ``mbist_done`` and
  ``MBIST[15:12]`` their ``mbist_fail``, read as they stand.
- A write that ends with ``apb_pslverr`` changes no register and sends no
  command pulse.

6. Signals read by no logic
===========================

``apb_pprot`` is ignored by the specification, and the hub's ``scan_in[22:20]``
are read only once the chains are stitched. At ``NUM_DOMAINS = 4`` no register
holds ``apb_pwdata[15:11]``. These inputs must be listed as allowed unread
inputs in the structure check.
