# hand-off views and parasitics, one session each, on at most VIEW_THREADS threads:
# $(call view_session,SCRIPT,LOG)
# As in place_and_route, a constraint that names a missing object fails the session, and so
# does a SPEF that does not fit the design.
VIEW_THREADS ?= 2
VIEW_SESSION := laypnr -no_init -no_splash -threads $(VIEW_THREADS) -exit
view_session = $(VIEW_SESSION) -log $(2) $(1) > /dev/null && ! grep -H -m 5 -E 'STA-(03(49|51|54|61|63|66)|16(47|50|54)|9785)' $(2)
