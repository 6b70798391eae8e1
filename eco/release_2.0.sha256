# SHA-256 of release 2.0's routed layout as its sign-off report lists it
# Written by make eco2-start-record from build/signoff/voqm_1g25/report.json
55bdc4951a6a9b28ae4f7247fdc5a3c480ea9d03aa0c0f31af7e51c603a15fd2  build/grade/eco.def
