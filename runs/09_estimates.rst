Wire estimates against extraction
=================================

Run ``pass4`` (commit ``46d249f``) was the first route of the registered
writer hold and the new clock tree. Its timing fell at every step towards the
routed wires, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Pins over 0.5 ns slew
   * - after the clock tree and repair
     - placement estimate
     - +0.054
     - 0
   * - after global-route repair
     - global-route estimate
     - -0.031
     - 0
   * - detailed route
     - OpenRCX, kit's max rules
     - -1.035
     - 5,172

We timed the 20 worst extracted paths of the routed database again on the
placement estimate and on the global-route estimate of the same database,
and compared the wire capacitance of every net with
``make compare-parasitics`` (lines of its log)::

   wire capacitance, placement: estimate 360.5 pF, extracted 512.9 pF, ratio 1.423; per net (26639 nets) median 1.440, 10% 1.175, 90% 1.722
   wire capacitance, global route: estimate 433.4 pF, extracted 512.9 pF, ratio 1.183; per net (26639 nets) median 1.096, 10% 0.750, 90% 1.442

   endpoint                                           placement    groute extracted
   u_tree_bank_1.u_macro/addr0[5]                         0.693    -0.031    -1.035
   u_tree_bank_0.u_macro/addr0[5]                         0.698     0.028    -0.805
   u_fetch.patch_tag[9]$_DFFE_PP_/D                       0.615     0.044    -0.345
   u_fetch.lb_rd_en[3]$_DFF_PN0_/D                        0.627     0.114    -0.251

The growth is spread over the stages of each path, not held in a few nets.
The stages that grew most from the global-route estimate to the extraction are
cell arcs whose output drives a long wire (0.10 to 0.16 ns each, for example
0.677 to 0.837 ns), because the cell sees more load than estimated. No single
detour or via stack explains it.

The cause is the layer capacitance of the estimate. The platform step takes it
from the kit's extraction rules for a minimum-width wire with a neighbour one
free track away on each side and nothing above. In the routed block the
neighbours often sit at the minimum spacing and wires of the next layer cross
above, which the extraction counts and the estimate does not. On the same wires
the extraction found 18% more capacitance than the global-route estimate. The
placement estimate adds its own shortfall, since Steiner trees are shorter
than the routes, for 42% in all.

The platform step now scales the layers' capacitance by 1.18 and the placement
estimate's wire resistance and capacitance by a further 1.20, so that every
repair before routing sees about the load that the extraction will give. The
fast corner takes the same factors. Run ``pass5`` is the first with them, and
the same comparison on its routed database (``make compare-parasitics``)
shows the estimates now on the extraction, with the worst paths' slack within
0.07 ns of it at every stage::

   wire capacitance, placement: estimate 511.0 pF, extracted 524.5 pF, ratio 1.026; per net (28242 nets) median 1.031, 10% 0.839, 90% 1.233
   wire capacitance, global route: estimate 522.1 pF, extracted 524.5 pF, ratio 1.005; per net (28242 nets) median 0.941, 10% 0.646, 90% 1.226

   endpoint                                           placement    groute extracted
   u_tree_bank_0.u_macro/addr0[2]                         0.137     0.066     0.126
   u_fetch.lb_rd_addr[62]$_DFF_P_/D                       0.162     0.063     0.139
   u_fetch.lb_rd_en[0]$_DFF_PN0_/D                        0.226     0.121     0.155

What was not done: resistance was not compared net by net, since the
placement estimate keeps no resistor network, and the factors come from one
routed block.
