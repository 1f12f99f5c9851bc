# The ECO layouts of release 2.1: build folder, release and sha256 of the
# routed DEF. make release-check-eco holds the rebuilt ECO layouts to them.
# The base layouts' table, eco/released.txt, stays apart, since the ECO stage
# reads it.
sswd-id   2.1 4f9d7f4a4dfc034c8fb6f9e8b788351b9a1205d4b04693365d118e37dbe5829e
sswd42-id 2.1 575c0c6339004f7f154d8f88f13907d3ce3042609d25569ec7eec76601c1a568
