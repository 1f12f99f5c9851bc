Exception and crossing counts of sswd_lp
========================================

What the exceptions of ``sswd_lp`` reach on its signed-off layout, as ``make timing-reports
CONFIG=sswd_lp`` writes them from the build's sign-off run into the blocks below.

.. begin generated exceptions
.. end generated exceptions

.. begin generated totals
.. end generated totals

.. begin generated tester
.. end generated tester

.. begin generated census
.. end generated census

.. begin generated raw
.. end generated raw

.. begin generated crossings
.. end generated crossings
