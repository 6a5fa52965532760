Unity-RXL documents
===================

Unity-RXL is the receive link layer of a GPU-to-switch scale-up port, built
in ASAP7 at 1.125 GHz. Its documents are:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Title
     - Contents
   * - Unity-RXL specification
     - the design, its pipeline, credit loop, memories, clocks, resets, scan,
       floorplan, power grid and revision B, with the derivation of its main
       sizes and margins
   * - Unity-RXL interface
     - flit format, CRC, ports of every level, registers and reset behaviour,
       binding for the RTL and the testbench
   * - Protocol model check
     - the models of the link protocol and of the release and check pipeline,
       what they found and what they leave out
   * - Unity-RXL design review
     - the faults found in the plan, their fixes and the runs that cover them
   * - Unity-RXL integration notes
     - views, outline, pins, power, port budgets, resets and what the far end
       must do, for the team that places the block

The tools that run each step of the flow, and their versions, are listed in
the README of the tools folder.
