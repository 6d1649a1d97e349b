005 Early sign-off of the constraints
=====================================

The early sign-off run read the placed DEF with a configuration kept in the
build folder, since the project's own sign-off configuration did not exist
yet. It first stopped on the SRAM cells, which need a macro entry each. With
those, the functional mode's scan ports failed twice:

.. code-block:: text

   fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns (the SDC has [0, 0.14] ns as written at SS)
   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...

The scan ports need a delay in functional mode to count as constrained, and
a port entry for that mode to have it judged. With all scan ports at 140 ps
against their chain's clock, and an entry ``scan_*`` for the functional mode
(input and output 0 to 0.14 ns, the same driver and load) in that
configuration, the run passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL anvil_rae (not signed off): 5 passed

The port entry is not in the project's configuration yet; until it is, the
early run fails on the scan inputs.
