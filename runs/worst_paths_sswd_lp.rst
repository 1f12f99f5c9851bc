Worst paths of sswd_lp
======================

The worst paths of ``sswd_lp``'s signed-off layout, as ``make timing-reports CONFIG=sswd_lp``
writes them from the build's sign-off run into the blocks below.

.. begin generated reproduction
.. end generated reproduction

.. begin generated setup
.. end generated setup

.. begin generated hold
.. end generated hold

.. begin generated trees
.. end generated trees

.. begin generated excerpts
.. end generated excerpts

.. begin generated summary
.. end generated summary
