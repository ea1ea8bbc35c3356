Top 02: bank views written before the clock tree
================================================

The top was placed against views of bank_02 written from its placed
database (``ABSTRACT_SOURCE = 3_place``). The setup repair after detailed
placement found 937 failing endpoints and made no progress on the worst::

   [INFO RSZ-0094] Found 937 endpoints with setup violations.
        790* |  25 |  200 |  21 |  3 |  16 | +0.0% | -4422.558 | -1309335.9 | -3707372.2 |  937 | u_bank3/req_valid

1 Cause
-------

The bank's Liberty view carries the clock insertion of the block, and before
the tree the clock net of the bank is a single unbuffered net with 6,865
sinks. Its delay at the slow corner went into the view::

   timing_type : min_clock_tree_path;   values("4669.76074");
   timing_type : max_clock_tree_path;   values("5987.14502");

so that every input of the bank had to arrive 4.7 ns early::

        1078.0 ^ u_bank3/clk (mpc_bank)
   -4669.8 -3591.8   macro clock tree delay
    -327.6 -3919.4   library setup time
   -4450.1   slack (VIOLATED)

Setting the clock latency to zero before ``write_timing_model`` changed
nothing, since the model takes the delay from the network itself.

2 Fix
-----

The bank views are written after the bank's clock tree
(``ABSTRACT_SOURCE = 4_cts``), one corner a session, and copied to
``build/flow/views``, from which the top reads them. The run was stopped
during its repair, and its timing is not a result.

============================== ================ ================
Figure                         Placed views     Views after tree
============================== ================ ================
Bank clock insertion in view   4,670 ps (min)   see top_03
Top setup WNS after placement  -4,450 ps        see top_03
============================== ================ ================
