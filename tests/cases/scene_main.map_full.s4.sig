7d4f1de5
0dfd67a6
fa186b5f
bedc65a2
