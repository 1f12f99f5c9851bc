# The released layouts that make release-check holds the rebuilt ones to:
# build, release, sha256 of the synthesized netlist and of the routed DEF, and
# the digest of the GDS by its shapes (scripts/gds_digest.py), since the GDS
# carries its write times. Release 2.1's ECO starts from the first two;
# sswd_compact is release 3.0's layout, from the clean make signoff of 572d6eb.
sswd   1.2 b0f621d2532478793df8df42580763784ffb739a60e68766d40aa36059b06b12 167ce3670b5cb3a49675fb007a173bc31f6ba1cb1aae30d174dc3c19c093c9f4 e9f4f2c289092fa9b6523aba8972ccc69efce4622db56f4624e927eddc02cd7b
sswd42 2.0 572e428cc484be56d2ca4482188855852b43d76a077b9a18748d6b9f39507ee9 1e3c9c9d1f20c4cd0e51c30590efb74b8dc60061d0836cb5f98dc58a7ae90b6f 87a8cc93e139d6e48f90b671f4d6398c37fec28109721bc00ee3a79a6ab25965
sswd_compact 3.0 dd0c7e032771b0ae59cd3bd6efb345e047f5ab34bb228c0126b1d1809d907edb c2f1b0f67c37b90012ae9a0efe931272e0d2ae7a07ca1d2b06495318e64c9b3e cf941fe39f9a2bb4a21e744b6c60f6008f7bee28b4289aee56526356440b230f
