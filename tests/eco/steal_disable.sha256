# SHA-256 of release 1.1's routed DEF (eco-c, 6_final.def), written by
# sha256sum from that run's output. clean-h's ECO gave the same file.
d0ceb64bea725f10231065690ed1f1ef8d2de50c76c395e454082ddf80672750  6_final.def
