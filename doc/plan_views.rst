Hand-off views
--------------

``make views`` writes the LEF abstract, a Liberty timing model for each corner and the constraints of each
mode. Each timing model is written in a session that has only its own corner loaded, because with several
corners loaded the fast view takes the slow clock-to-output time. The models are timed from copies of the
constraints without the input driving cells, which would otherwise be counted into every arc.
