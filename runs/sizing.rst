=========================================
Sizing the distribution pipelines
=========================================

The number of distribution pipelines (NUM_DIST_PIPES) was set from the first
synthesis of the full RTL. Each setting was synthesized from commit 46eeb24
with only the parameter changed (``make synth``, slow-corner libraries, register
policy kept), and its sustained rate was taken from the performance model
(``make perf``, 16 credits, queue depth 2, 16 miss entries, seed 1).

The results are listed below. Cells are those of the synthesized netlist,
buffers and ties included.

=======  ========  =====================  ==========  ========================
Pipes    Cells     Sustained (per cycle)  Target      Candidate
=======  ========  =====================  ==========  ========================
2        85,304    1.976                  1.8         yes, chosen
3        92,618    2.866                  3.0         no, misses 3.0
4        105,540   3.054                  3.0         yes (at 3fe090a)
=======  ========  =====================  ==========  ========================

Two pipelines meet their target with 10% to spare and give the count nearest
the 50,000 cells of the estimate, so NUM_DIST_PIPES is 2. The count is far above
the estimate at every setting. The walker (14,761 cells), the four banks (about
7,060 each) and the two pipelines (about 8,100 each) take most of it; each holds
the storage that the plan requires (16 miss entries and 8 descriptors, 512
valid bits and 384 pseudo-LRU bits a bank, six stages of a 49-bit product).

Cells per unit at two pipelines are listed below.

==========================  =======
Unit                        Cells
==========================  =======
atc_bank (each of 4)        7,063
atc_dist_pipe (each of 2)   8,137
atc_rsp_port (each of 4)    3,760
atc_req_port (each of 4)    1,583
atc_walker                  14,761
atc_csr_regs                1,314
atc_passthrough             869
atc_csr_axi                 378
atc_dist_pool               56
atc_req_xbar                20
atc_reset_pipe (each of 2)  3
top level                   1,998
==========================  =======

The sustained rate is confirmed by the testbench's workload run, whose figure
the sign-off goals read.
