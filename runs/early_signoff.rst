Early sign-off of the constraints
=================================

The first early sign-off of the placed design failed on the scan ports in
functional mode. A false path on them matched no path, a second attempt
left them without delays, and delays on them failed the sdc check because
the specification's limits give scan ports no functional budget.

In functional mode ``scan_in`` is now held by case analysis, and
``scan_out`` is bounded by ``set_max_delay`` at one period, each with its
reason in the SDC. At commit 8f3852e the early run gives SIGNOFF PARTIAL
with lock, placement, constrained, exceptions and sdc passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 166 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  sdc          20 of 20 items passed, 167 s
   figures: timed_endpoints=35602 exceptions=8 excepted_endpoints=12 max_delays_ns=0.889
