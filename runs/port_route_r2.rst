R2: fpe_port on the current flow, from synthesis
=================================================

``make port-final`` from synthesis, with the changes that G1 and the
first try of this run called for:

* The response capture registers (``rsp_*_q``, named ``frame_data_key``
  after flattening) keep their enable in the data path
  (``CLOCK_GATE_EXCLUDE``); G1 and R1 missed setup on their clock gate's
  enable by 85.7 and 88.8 ps.
* A clock gate whose enable is tied high is bypassed at the floorplan, so
  its 384 key schedule registers are timed through placement.
* Scan chains keep the registers of each clock gate together: the tree
  step inserted 5,104 hold buffers, against 8,760 in G1.

The first try, with the response inputs at the common 800 ps budget, left
170 ps inside the partition for an enable that fans out to 347 registers::

   rsp_valid (in) 1162.2 -> _93375__leaf3/ENA 1263.2, required 1137.8   slack -125.3
   frame_data_key[23]/D                                                    slack -123.0

The response is registered beside the partition at the top (edge 6 of the
lookup schedule), so ``rsp_*`` now split the cycle at 500 ps (Interface of
suwon-fpe, Port budgets), and the run was started again from synthesis.

Figures::

   floorplan: 8,175.7 um2 of cells, core 80.946 x 194.130 um, utilization 52.0%
   tree step: setup +1.0 ps after repair; 5,104 hold buffers
   global route: overflow 0; setup +0.4 ps after repair; hold -4.2 ps left on enable_core
                 (cfg_enable, 0 ps minimum input delay) within the 15 ps margin pass
   cell area 9,511 um2 (61%) after global route

Detailed route was still running on 4 threads when this pass ended (1,466
violations after its second optimization iteration, three and a half hours
in); the run does not have the scan enable trees or the kept scan output
buffers, which came after it started.
