# ==========================================================================
# fail.sed : a DRC draw's report turned into a failed deck
# ==========================================================================
s/"status": "pass"/"status": "fail"/g
s/"verdict": "PARTIAL"/"verdict": "FAIL"/
