Crossings of sswd_lp
--------------------

The crossing table of ``sswd_lp``, as ``make timing-reports CONFIG=sswd_lp`` writes it from the
build's sign-off run into the block below.

.. begin generated crossings
.. end generated crossings
