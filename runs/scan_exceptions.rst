Func-mode scan exceptions
=========================

The top's functional constraints give the paths from ``scan_in`` a three-cycle multicycle and make the paths to ``scan_out`` false. Both exceptions lie inside one clock, so they need a proof. They rest on ``scan_en`` being held at 0 in func. The first flop of each chain then takes its D input and not SI, so nothing that enters on ``scan_in`` reaches a register's state, and ``scan_out`` carries only the end of a chain, which nothing reads in func.

``flow/check_scan_exceptions.py`` proves this on the netlist in each level's database, in OpenROAD's Python. It is a structural check, so it holds at any corner and needs no timing run. For every scan port it requires the following:

================  ==========================================================================
Port              Rule
================  ==========================================================================
``scan_in[k]``    Every load reached through buffers and inverters is the SI pin of a scan
                  flop (``SDFH*``) or a partition's ``scan_in`` pin. A D pin, a logic cell,
                  a macro or an output port fails.
``scan_in[k]``    The SE pin of each flop reached, or the ``scan_en`` pin of each partition
                  reached, is driven from the ``scan_en`` port through buffers only. An
                  inverter, a tie cell, a logic cell or an open net fails.
``scan_out[k]``   The port is driven through buffers and inverters by the QN pin of a scan
                  flop or by a partition's ``scan_out`` pin. Any other driver, or an input
                  port on the way, fails.
================  ==========================================================================

The partitions' chains continue the top's, so the script checks the front and the walker at their own ports as well. At the top the trace stops at a partition's pin and requires that partition's ``scan_en`` pin to follow the top's ``scan_en``, which joins the two proofs. A missing or unreadable database, a missing port and a net without a single driver all fail.

``make check-scan-exceptions`` runs it on ``build/LEVEL/$(STAGE).odb`` for all three levels (``STAGE`` is ``final`` by default), and ``make signoff`` runs it after the flat timing and before the target checks. It is not part of CI. It takes about a second.

Run on the placed databases
---------------------------

``make check-scan-exceptions STAGE=3_place`` on ``build/dfa_top/3_place.odb``, ``build/dfa_front/3_place.odb`` and ``build/dfa_walker/3_place.odb`` (OpenROAD's banner removed)::

    check_scan_exceptions: build/LEVEL/3_place.odb
    dfa_top     scan_in[0]   PASS  only u_plru.bits\[627\]$_DFF_P_/SI, enable from scan_en
    dfa_top     scan_in[1]   PASS  only u_reorder_buffer.g_entry\[56\].start_state\[5\]$_DFF_P_/SI, enable from scan_en
    dfa_top     scan_in[2]   PASS  only u_reorder_buffer.g_entry\[54\].seq\[1\]$_DFF_P_/SI, enable from scan_en
    dfa_top     scan_in[3]   PASS  only u_reorder_buffer.g_entry\[22\].low\[18\]$_DFF_P_/SI, enable from scan_en
    dfa_top     scan_in[4]   PASS  only reg_rdata\[29\]$_SDFFCE_PN0P_/SI, enable from scan_en
    dfa_top     scan_out[0]  PASS  from u_walker3/scan_out[0]
    dfa_top     scan_out[1]  PASS  from u_walker3/scan_out[1]
    dfa_top     scan_out[2]  PASS  from u_walker3/scan_out[2]
    dfa_top     scan_out[3]  PASS  from u_walker3/scan_out[3]
    dfa_top     scan_out[4]  PASS  from link_wdata\[11\]$_DFFE_PP_/QN
    dfa_front   scan_in[0]   PASS  only u_request_queue.entry\[473\]$_DFF_P_/SI, enable from scan_en
    dfa_front   scan_in[1]   PASS  only u_dispatch_queue.entry\[260\]$_DFF_P_/SI, enable from scan_en
    dfa_front   scan_in[2]   PASS  only u_profiles.g_profile\[5\].g_field\[2\].field_start\[4\]$_DFF_P_/SI, enable from scan_en
    dfa_front   scan_in[3]   PASS  only u_crc.stage_start_state\[0\]$_DFF_P_/SI, enable from scan_en
    dfa_front   scan_out[0]  PASS  from east_beat_data\[15\]$_DFF_P_/QN
    dfa_front   scan_out[1]  PASS  from east_beat_data\[8\]$_DFF_P_/QN
    dfa_front   scan_out[2]  PASS  from header_data\[506\]$_DFF_P_/QN
    dfa_front   scan_out[3]  PASS  from header_data\[95\]$_DFF_P_/QN
    dfa_walker  scan_in[0]   PASS  only best\[109\]$_DFF_P_/SI, enable from scan_en
    dfa_walker  scan_in[1]   PASS  only west_result_accept\[12\]$_DFF_P_/SI, enable from scan_en
    dfa_walker  scan_in[2]   PASS  only west_result_slot\[4\]$_DFF_P_/SI, enable from scan_en
    dfa_walker  scan_in[3]   PASS  only east_beat_index\[2\]$_DFF_P_/SI, enable from scan_en
    dfa_walker  scan_out[0]  PASS  from g_context\[4\].u_context.g_entry\[27\].entry\[2\]$_DFF_P_/QN
    dfa_walker  scan_out[1]  PASS  from g_context\[2\].u_context.g_entry\[24\].entry\[3\]$_DFF_P_/QN
    dfa_walker  scan_out[2]  PASS  from g_context\[2\].u_context.g_entry\[20\].entry\[7\]$_DFF_P_/QN
    dfa_walker  scan_out[3]  PASS  from staging\[101\]$_SDFF_PN0_/QN
    SCAN EXCEPTIONS PASS

Every chain of the top starts in the top's own column, so no ``scan_in`` port of the top reaches a partition directly. Chains 0 to 3 leave the top from ``u_walker3``, and the register chain leaves from a ``reg_clk`` flop of the register block. The front's database after its trial clock tree (``--stage 4_cts --level dfa_front``) passes with the same eight lines, and the ends of each chain are the same flops as at placement.

Each check seen to fail
-----------------------

Three scratch copies were written under ``build/scan_exceptions``, each with one fault made in OpenROAD's Python on a copy of a placed database, and the script was run on each with ``--build build/scan_exceptions/NAME --level LEVEL --stage 3_place``.

**A D pin on scan_in.** In the top, the D pin of ``chain_config_address[48]`` was moved from its own net to ``net584``, the output of the input buffer on ``scan_in[0]``::

    dfa_top     scan_in[0]   FAIL  reaches chain_config_address\[48\]$_DFFE_PP_/D
    SCAN EXCEPTIONS FAIL: 1 failures

**A tied SE pin.** In the walker, the SE pin of the first flop of chain 1 was taken off the ``scan_en`` buffer tree and tied low by a new ``TIELOx1_ASAP7_75t_L``::

    dfa_walker  scan_in[1]   FAIL  west_result_accept\[12\]$_DFF_P_/SE driven by scan_fault_tie/L (tie TIELOx1_ASAP7_75t_L)
    SCAN EXCEPTIONS FAIL: 1 failures

**Logic on scan_out.** In the walker, the output buffer of ``scan_out[0]`` was fed from the D net of the chain's last flop, which an ``AOI21x1`` drives::

    dfa_walker  scan_out[0]  FAIL  driven by _26256_/Y (logic cell AOI21x1_ASAP7_75t_L)
    SCAN EXCEPTIONS FAIL: 1 failures

Every other port passed in each copy, and each run ended with exit status 1.

**Missing databases.** ``make check-scan-exceptions`` at its default stage finds no ``final.odb``::

    dfa_top     database     FAIL  build/dfa_top/final.odb missing
    dfa_front   database     FAIL  build/dfa_front/final.odb missing
    dfa_walker  database     FAIL  build/dfa_walker/final.odb missing
    SCAN EXCEPTIONS FAIL: 3 failures

Outcome
-------

The proof is structural and passes at every level on the placed databases, so the ``scan-exceptions`` row was removed from the pending list. It runs on every level's final database in ``make signoff``, where hold repair after routing may add buffers on these nets, which the rules allow.

No routed database exists yet, so the check has not run on a final netlist. The walker's ``4_cts.odb`` predates its current placement and was not checked. The check does not time anything, and the shift timing of the same ports is left to the shift constraints.
