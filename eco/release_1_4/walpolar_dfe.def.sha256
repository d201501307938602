dec02f7d7c3fc9067984cc36da99f994424b48b1629e0037e9f4a5a2dc5b82ed  walpolar_dfe.def
