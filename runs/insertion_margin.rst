Insertion margin
================

The core tree of the final layout reaches its latest sink in 342.4 ps at the
slow corner, 7.6 ps inside the specification's 350 ps. ``make clock-path``
traced that path in gfc32 at the slow corner on the final layout of commit
f4d454a, which the flow rebuilt identical to the layout of ``final_signoff``
(same DEF, netlist and GDS):

::

   core sinks: 14458, centre at (88.5, 65.4) um
   clock path: ck_a,port,0.0,0.0,90.6,150.3
   clock path: clkbuf_0_ck_a,BUFx12_ASAP7_75t_SL,32.8,32.8,68.0,150.3
   clock path: u_clocking.u_cut_a.u_cell,AO22x2_ASAP7_75t_SL,57.6,24.7,70.2,149.2
   clock path: u_clocking.u_gate_a.u_cell,ICGx2_ASAP7_75t_SL,72.7,15.2,69.4,148.1
   clock path: u_clocking.u_core_root.u_cell,OR3x4_ASAP7_75t_SL,102.3,29.6,68.8,147.8
   clock path: clkbuf_0__022442_,BUFx12_ASAP7_75t_SL,149.8,47.5,93.4,66.3
   clock path: clkbuf_2_1_0__022442_,BUFx12_ASAP7_75t_SL,190.5,40.7,70.7,100.0
   clock path: clkbuf_3_3__f__022442_,BUFx12_ASAP7_75t_SL,229.1,38.6,78.8,95.4
   clock path: clkbuf_leaf_52__022442_,BUFx12_ASAP7_75t_SL,288.4,59.3,68.9,109.8
   clock path: clockgate$_943,ICGx6p67DC_ASAP7_75t_L,339.3,50.9,68.6,119.2
   clock path: u_chain.buffer_data\[153\]$_DFFE_PP_/CLK,sink,342.4,3.0,68.0,134.3

The columns are the arrival at the stage's output, the stage's delay with
the wire into it, and its place in um. The root buffer stands at the centre
of the sinks, 82 um south of the mux and the OR at the north edge, and the
edge comes back 70 um north to this sink.

The path also shows that the tree builder gave the unit clock gates other
flavours. All 1,362 unit gates leave placement as SLVT ICGx2, and after the tree
627 are LVT and 6 RVT, against the plan's SLVT clock path. A trial build
(folder ``flow_exp7``) put every gate back on the SLVT cell of its size right
after the tree was built, and the result was judged after the repair that
follows the tree, with estimated wires, at the slow corner:

====================================  ==========  ==========
Figure (gfc32, slow corner)           As built    SLVT gates
====================================  ==========  ==========
Core insertion, latest sink           393.0 ps    392.9 ps
Core insertion, earliest sink         332.6 ps    329.6 ps
Core skew                             60.4 ps     63.3 ps
fc skew                               8.5 ps      10.4 ps
Hold buffers added after the tree     3,485       3,515
====================================  ==========  ==========

The swap gave no insertion margin and cost skew and hold buffers, so it was
not kept. The margin that is left would come from the root's long net or the
leaf stages, which means a new tree and hold repair for a few picoseconds,
and 7.6 ps holds at every corner in every mode, so the layout stays as it
was signed off. Beryl-FCX floorplan and clocking, section Insertion margin,
gives the stages and the reasons.
