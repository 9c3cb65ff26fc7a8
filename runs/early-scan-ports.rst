Early sign-off: scan inputs in the functional mode
==================================================

The first early sign-off of the placed design (``--early`` on the DEF of detailed
placement, both modes, all corners) passed the tap rule, the exceptions and
``constrained``, and failed ``sdc`` on one item::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
    gives input_ns (the SDC has [0, 0.5] ns as written at SS); scan_in[7]: no [[timing.port]]
    gives input_ns (the SDC has [0, 2.5] ns as written at SS)

The specification's budget for ``scan_*`` holds in the shift mode alone, so in the
functional mode the scan inputs may carry no input delay. The functional constraints
now bound ``scan_in`` by ``set_max_delay`` (one core period) with hold cut, as for the
resets, and give ``scan_out`` no output delay, since ``scan_mode`` holds it at 0. The
scan inputs of the chains' first flops are then timed by that bound alone; the
project's flow check accepts an endpoint that only such bounded ports reach.

The second early run passed every check that an early run makes::

    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  constrained  19 of 19 items passed, 385 s
    PASS  sdc          21 of 21 items passed, 387 s
    figures: timed_endpoints=82268 exceptions=18 excepted_endpoints=7460 max_delays_ns=16

==================== ============ ============
Check (early)        before       after
==================== ============ ============
lock                 pass         pass
placement (taps)     pass         pass
exceptions           pass         pass
constrained          pass         pass
sdc                  fail (1)     pass
==================== ============ ============

The run used a configuration of its own outside the repository (the project's
sign-off file did not exist yet), with both modes, the three SRAMs as kit macros and
the scan ports as inserted. Slack, clocks, crossings and everything after routing were
not run.
