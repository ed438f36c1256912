# Release 2.0 stage digests from its release call, run e20c at d0890bb
# (AMD EPYC host, 7 back-end threads), as scripts/stage_digest.sh printed
# them. The fix starts only from a build whose sums equal these.
11de016745a1cfa1d3bf4413a0b8bfcf  7_place.def
fe24ac5094c0dcc1fadb80c549a6dc56  8_cts.def
5c57b68abdd444f4612293ccdbed9053  8_test_hold.def
d29e6e51c323ba8d5b16e927b6f9d1fe  9_route.def
a4d7d6a485693a8714587f1e53e90cb5  10_finish.def
600ce1ed611412bb5db539d5dbd1b91c  11_eco.def
9ac50560337295156fbac5fd8cbb4a34  12_eco.def
a9ddccff4ceede6ee0ed6e8093621fde  13_eco.def
4d51563587cc328b1913e7a9381496d7  14_eco.def
7d273bd63903f4ffa6c19e9ec2e6aa3e  15_eco.def
9001ea167e7cb343be14156f9bcabcfb  final.def
c057d4b3c9b187304ec7a697a31da084  final.v
