Constraints
-----------

The functional and scan shift constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``.
