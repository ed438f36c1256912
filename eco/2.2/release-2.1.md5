# Release 2.1 digests from its release call, run rel21a at 4098309 (AMD
# EPYC host, 7 back-end threads), as scripts/stage_digest.sh printed them
# for the fix's build. Release 2.2 starts only from a build whose sums
# equal these.
12824537850ec25f772d066b834d3033  patched.def
0ae7b46eaa435f275b5421e59a1ce1ee  final.def
8b0a58af3907682ab232513a37b7f792  final.v
