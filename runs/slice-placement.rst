Slice placement at 909 ps
=========================

Three placements of ``ipp_slice`` at SS with scan flops, clock gates, 5% OCV
and 27 ps of setup uncertainty decided two RTL changes. Timing is with ideal
clocks (``make LEVEL=ipp_slice place``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 1
     - depth 8, first RTL
     - -21.2
     - -24.4
     - 2
   * - 2
     - depth 12, ready rule and queue count select on dsc_valid last
     - -30.6
     - -194.3
     - 9
   * - 3
     - depth 12, queue allocated one edge after acceptance, ready rule from
       registers only
     - +10.3
     - 0
     - 0

In run 1 both failing paths started at the ``dsc_valid`` pin and ran through
the ready rule into ``u_admission.dsc_ready`` (-21.2 ps) and through the
queue's allocation into ``u_output_queue.used[1]`` (-3.2 ps). The slice has
150 ps from pin to register, of which the scan flop's setup takes about
40 ps. Run 2 moved ``dsc_valid`` to the last mux, but depth 12 and the new
constraints (input delay 732 ps) left four gates behind the input buffer::

   732.0  732.0 v input external delay
    22.8  758.3 v input143/Y (BUFx6f_ASAP7_75t_SL)
    34.7  793.0 ^ remap1886/Y (AOI21x1_ASAP7_75t_SL)
    24.1  817.2 ^ rebuffer1922/Y (BUFx3_ASAP7_75t_SL)
    30.9  848.0 ^ _16203_/Y (AO331x1_ASAP7_75t_SL)
    24.5  872.5 ^ _16204_/Y (AO32x1_ASAP7_75t_SL)
          872.6 ^ u_output_queue.used[3]$_DFFE_PP_/D   slack -30.6

The fix keeps ``dsc_valid`` to the pin register alone, as the plan asks. The
output queue now counts an allocation one edge after acceptance, and the
ready rule counts an offer under a granted ready as accepted, so it reads
registers only. The rule then keeps at most one more entry in reserve, which
changes no rate (both benches still give 100% at routed 80 and bridged 64
bytes). Run 3 meets setup with 10.3 ps to spare, the worst paths being the
``dec_data`` outputs against their 100 ps budget.

Hold was not judged here: clocks were ideal and the tree was not built.
