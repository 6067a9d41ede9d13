First routed pass
=================

R5 took the placed design of R4 through register cloning, clock trees, routing, fill, the GDS merge
and the hand-off views. It decided three things.

* Clones must not share the scan input of their register. The first try linked each clone to the
  scan input of its original, which made the previous chain register drive the clone too, and ten
  registers reached 25 to 28 loads. Each clone is now linked into the chain right behind its
  register.
* Setup repair after the clock tree must not remap logic. With remapping allowed, rebuilt cones read
  two clones of ``u_derotator.bank_pipe[2]`` twice, and after routing they drove 25 and 28 loads.
  Repair now runs without remapping.
* The SRAM clock pins need their own buffer one level above the leaf. Hung on the leaf net nearest
  their pins, the SRAMs were clocked 25 ps after their write registers at FF, and hold on ``wd_in``
  was +2.8 ps. One level up it is +9.2 ps.

=====================================  ========  =======  ========  ===========  ============
run                                    WNS (ps)  hold     overflow  router DRC   area (um2)
=====================================  ========  =======  ========  ===========  ============
SRAM buffer on the leaf net            +33.2     +2.8     0         0            12,162
hold margin 20 ps at global route      +33.8     +11.5    0         0            12,620
SRAM buffer one level up (kept)        +28.9     +9.2     0         0            12,148
=====================================  ========  =======  ========  ===========  ============

Area here is the cell area with the SRAMs. The 20 ps hold margin took 7,085 hold buffers for 2.3 ps
more hold slack and was dropped. Cloning gave 139 refine-path registers 342 copies, and the most
loads on any refine-path register after routing is 22, counted through buffers and inverters. The
kept run has 60,573 cells (8.9% SLVT), 626 clock buffers, and 266,099 um of signal wire on M2 to M7.
