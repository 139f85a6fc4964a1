c37b0c4b45686487bf578e36f06b26e9  6_final.def
1dcc9d93308f655a2ff4d455afe11d92  6_final.v
