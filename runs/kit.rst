Derived seven-layer kit
=======================

The block is closed on ASAP7 with the metal stack cut at M7. ``make kit`` runs
``flow/kit/derive_kit.tcl`` on the installed platform and writes ``build/kit``. Cell LEFs, Liberty
and GDS are used where they lie. These files are made anew:

==========================  =======================================================================
File                        Change from the platform
==========================  =======================================================================
``asap7_tech_m7.lef``       layers V7, M8, V8, M9, V9 and Pad gone, with vias VIA78, VIA89, VIA9Pad
                            and the via rules M8_M7, M9_M8 and Pad_M9 (738 lines of 861)
``setRC.tcl``               ``set_layer_rc`` of V7 and V8 gone (M8 and M9 had none)
``rcx_patterns_m7.rules``   ``LayerCount 7``, every table that names level 8, 9 or 10 gone, and M7
                            given the empty coupling tables of a top layer
``make_tracks.tcl``         tracks of M8, M9 and Pad gone
``layers.tcl``              signals on M2 to M7, clocks on M4 to M7
``asap7_m7.lyt``, ``.lyp``  layer map, connections and symbols of V7 to V9 gone, LEF path on the
                            derived technology
==========================  =======================================================================

V9 and Pad go as well, since they only land on M9. The macro LEFs of both SRAMs use M1 to M4 and
need no change.

Stack check
-----------

``make check-stack`` runs ``flow/kit/check_stack.tcl`` in the router. It reads the derived
technology, asks for M2 to M9, then routes one net between two buffers at opposite corners of a
40 um die with the layers set to M6 and M7, lists the layers of its wires and extracts it with the
derived rules. The run of the first trial printed::

    routing layers: M1 M2 M3 M4 M5 M6 M7
    layer V7: not in the technology
    layer M8: not in the technology
    layer V8: not in the technology
    layer M9: not in the technology
    set_routing_layers -signal M2-M9 refused: GRT-0005
    Total wire length on LAYER M6 = 33 um.
    Total wire length on LAYER M7 = 34 um.
    net far routed on: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    net far extracted: 0.00539027 pF in all
    stack check: no layer above M7

A request for M9 is refused, the net climbs to M7 and stops there, and the derived extraction rules
read and give the net a capacitance.

Not checked yet
---------------

The GDS of the block does not exist yet, so the absence of shapes on M8, M9, V7 and V8 in it is
still to be shown. The derived ``.lyt`` has not been used by a stream-out either.
