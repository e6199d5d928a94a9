#pragma once

#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <string>
#include <vector>

#include "core/model.h"
#include "core/policy.h"
#include "core/timing.h"

namespace lihir {

// CHANGE LIST

enum class ChangeKind { Diode, Jump, Via, Decap, Fill, Wiring, TakenBack, Refused };

constexpr int kChangesVersion = 3;

// What a run learned about an edit that it took back: the path that lost slack with it, or the shape that a check
// flagged
struct LearnedEvidence {
  std::string side, endpoint, net, signature;  // taken back: setup or hold, the path's endpoint and the net it lost on
  double slack = 0, lost = 0;                  // ns, the path's slack at the routed start and what the edit cost it
  std::string rule, layer;                     // refused: the check's rule and the flagged layer
  Rect box;
  bool own = false;                            // refused: the check flagged the edit's own net alone
};

// One record; coordinates in database units of the list's own units
struct ChangeRecord {
  ChangeKind kind = ChangeKind::Via;
  int line = 0;  // line in the file it was read from
  std::string net, signature;                 // diode, jump, via, wiring
  std::string gateInstance, gatePin;          // diode, jump
  std::string gateMaster;                     // diode, jump; empty when the list does not say
  std::optional<Rect> gateBox;                // diode, jump: the gate pin's extent when the edit was made
  std::string diodeCell, diodeInstance;       // diode
  Point at;                                   // diode, via, decap
  Orient orient = Orient::N;                  // diode, decap
  std::vector<std::string> replacedFillers;   // diode
  std::string fromLayer, toLayer;             // jump
  std::vector<Rect> guides;                   // jump
  std::string cutLayer, oldVia, newVia;       // via
  std::string fillerInstance, fillerCell, decapCell, decapInstance;  // decap
  std::string layer;                          // fill
  Rect window;                                // fill
  std::string digest;                         // fill
  std::vector<Rect> shapes;                   // fill
  std::string pins, routing;                  // wiring: digest of the net's pin shapes, DEF routing options
  std::string joins;                          // via: what the via joins below and above, empty when not known
  std::optional<LearnedEvidence> evidence;    // taken back and refused
  std::shared_ptr<ChangeRecord> edit;         // taken back and refused: the edit as the run made it
};

// A via that the layout defines, carried so that replay can define it where the layout does not
struct ChangeViaDef {
  int line = 0;
  std::string name;
  std::vector<std::pair<std::string, Rect>> shapes;  // layer and rectangle about the origin
};

struct ChangeList {
  int version = kChangesVersion;  // of the file it was read from
  std::string design;
  Coord units = 1000;
  std::vector<ChangeRecord> records;
  std::vector<ChangeViaDef> viaDefs;
};

std::string changeKindName(ChangeKind kind);
bool learnedKind(ChangeKind kind);
ChangeList readChanges(const std::string& path);
void writeChanges(const ChangeList& changes, const std::string& path);

// WIRING OF JUMPED NETS

// Digest of the shapes of every pin on a net, without instance names. Components that the patch adds on the net
// count as well.
std::string pinDigest(const Technology& tech, const Design& design, int net, const std::vector<NewComponent>& added = {});

// The routing options of a net's statement, tokens separated by one space; empty for a net without wiring
std::string netRouting(const Design& design, int net);

// Replaces the wiring records of the list by one for each net with a jump or diode record, holding the wiring that
// the layout gives the net with the list's swaps on it undone. A via of that wiring that the LEF does not define goes
// into a viadef record. Returns the nets that get no record, each with the reason.
std::map<std::string, std::string> recordWiring(ChangeList& changes, const Technology& tech, const Design& design,
                                                const std::set<std::string>& lefVias);

// SIGNATURES

// FNV-1a, 64 bits, as 16 hexadecimal digits
std::string fnv1aHex(const std::string& text);

// Generated instance names (synthesis numbering, hierarchy numbering and the flow's repair and tree steps)
bool isGeneratedInstanceName(const std::string& name);

constexpr int kSignatureLevels = 32;  // refinement levels at most

struct NetSignatures {
  std::vector<std::string> byNet;              // empty for special and supply nets
  std::vector<char> ambiguous;                 // nets that share their signature with another at every level
  std::multimap<std::string, int> netsBySignature;  // the signature of every level
  int levels = 0;
};

NetSignatures computeSignatures(const Technology& tech, const Design& design);

// Digest of the non-fill shapes of one layer that touch a window, leaving out the pins and obstructions of the given
// components and adding the extra shapes that touch it
std::string fillDigest(const Technology& tech, const ShapeIndex& index, int layer, const Rect& window,
                       const std::set<int>& leaveOut = {}, const std::vector<Rect>& extra = {});

// Digest of the master, orientation and box of every cell and macro that touches a window, for fill on a layer below
// the metals
std::string cellDigest(const Technology& tech, const Design& design, const Rect& window);

// The same with the name of each cell in place of its master and orientation, as lists before version 3 wrote it
std::string namedCellDigest(const Technology& tech, const Design& design, const Rect& window,
                            const std::function<std::string(int)>& nameOf);

// The digest of a window below the metals in the form of the list's version
std::string listCellDigest(const ChangeList& changes, const Technology& tech, const Design& design, const Rect& window);

// Bounding box of the shapes of a component's pin, the component's box when the pin has none
Rect pinExtent(const Technology& tech, const Component& component, const std::string& pin);

// What a via of a net joins on the layers below and above its cut, "below;above", where each side is the master
// pins or block pins under the via's origin (master/pin, PIN/name) or "wire"
std::string viaJoins(const Technology& tech, const Design& design, int net, const ViaInstance& via);

// REPLAY

enum class ReplayOutcome { Applied, Adapted, Dropped, Pending };

// Diodes, jumps and wiring, which the first stage of a replay takes
bool cellStage(ChangeKind kind);
std::string replayOutcomeName(ReplayOutcome outcome);

struct ReplayMatch {
  ReplayOutcome outcome = ReplayOutcome::Dropped;
  std::string net;     // the matched net of the new design, empty when none
  std::string reason;  // why adapted or dropped, from replayReasonList
  std::string detail;
};

// The reasons of adapted and dropped entries, separated by blanks
std::string replayReasonList();

// Matches each record to the new design by signature, with the record's net name as a hint among equal signatures
std::vector<ReplayMatch> matchChanges(const ChangeList& changes, const Technology& tech, const Design& design,
                                      const NetSignatures& signatures);

// The net of a signature in the new design, with the name as a hint among equal signatures; -1 with the reason and
// its detail when none
int matchNet(const std::string& signature, const std::string& name, const Design& design,
             const NetSignatures& signatures, std::string& reason, std::string& detail);
int matchNet(const ChangeRecord& change, const Design& design, const NetSignatures& signatures, std::string& reason,
             std::string& detail);

// The gate of a diode or jump on its matched net, by master and pin, with the instance name as a hint; -1 with the
// reason and its detail when none
int matchGate(const ChangeRecord& change, const Technology& tech, const Design& design, int net, std::string& reason,
              std::string& detail);

// What a record made before version 3 does not say, taken by name from a layout that holds its edit or the site of it:
// the gate's master and pin extent, and what each via joins
void completeChanges(ChangeList& changes, const Technology& tech, const Design& source);

// The digest of every fill window from the finished layout, whose shapes and cells its fill was kept with
void finishedDigests(ChangeList& changes, const Technology& tech, const Design& finished);

// Signatures taken afresh, by net name, from the finished layout that the list was written from. A list before
// version 3 also takes from it what that version does not say (completeChanges), the wiring of its rerouted nets
// and the digests of its Activ and GatPoly windows in the present form, and is then of version 3. Returns the nets
// that get no wiring record, each with the reason.
std::map<std::string, std::string> resignChanges(ChangeList& changes, const Technology& tech, const Design& source,
                                                 const std::set<std::string>& lefVias);

struct ReplayEntry {
  int line = 0;  // of the record in the change list
  ChangeKind kind = ChangeKind::Via;
  ReplayOutcome outcome = ReplayOutcome::Pending;
  std::string object;  // net of the new design, decap instance, or layer@window of fill
  std::string reason;  // from replayReasonList, empty when applied as recorded
  std::string detail;  // the evidence of the reason, or a note on an applied entry
};

struct ReplayReport {
  std::string design;
  std::vector<ReplayEntry> entries;  // one for each record, in the order of the list
};

void writeReplayReport(const ReplayReport& report, const std::string& path);
ReplayReport readReplayReport(const std::string& path);

// What the engine's modules judge for replay
struct ReplayChecks {
  // Why a gate pin of the net no longer violates an antenna rule, empty while it does
  std::function<std::string(const Design&, int net, int component, const std::string& pin)> gateClear;
  // One reason for each swap, empty when the swap is legal in the layout together with the swaps before it
  std::function<std::vector<std::string>(const Technology&, const Design&, const std::vector<ViaSwap>&)> judgeSwaps;
  std::map<std::string, std::pair<Coord, Coord>> fillSpacing;  // fill layer to its space to fill and to non-fill
  std::map<std::string, std::string> protectedNets;  // clock and dont-touch nets, with the reason they are left alone
  double diodeReachMicrons = 10;  // half side of the box around the gate in which a moved diode may go
  double viaReachMicrons = 2;     // how far a single via may lie from its recorded place and still take the swap
  const PathList* paths = nullptr;  // the routed start's paths, which taken-back records are judged on
};

// Diodes, jumps and the recorded wiring of jumped nets. A jumped net takes its recorded wiring where its pins are
// where they were and the wiring keeps its space, and is routed again on guides otherwise. Every other entry stays
// pending.
struct CellReplay {
  ReplayReport report;
  Patch patch;
  std::map<std::string, std::vector<FillShape>> guides;  // jump nets to route again
  std::vector<std::string> wired;                         // jump nets that took their recorded wiring
  ChangeList replayed;  // the applied and adapted records as they now stand
};

CellReplay replayCells(const ChangeList& changes, const Technology& tech, const Design& design, const Policy& policy,
                       const ReplayChecks& checks);

// The nets whose diodes and jumps the reroute took back, each with the markers under it, as the driver writes them
std::map<std::string, std::string> readRerouteFailed(const std::string& path);

// Drops the standing diode, jump and wiring entries of the listed nets with reroute_failed and the net's detail,
// together with their replayed records. A listed net without a standing entry is an error.
void dropRerouted(CellReplay& cells, const std::map<std::string, std::string>& failed);

// Via, decap and fill records, in the order of the list, each run of one kind judged on the layout that the runs
// before it left. Writes the replayed layout and returns the report and the replayed records, the cells' included.
struct WireReplay {
  ReplayReport report;
  ChangeList replayed;
};

// With the routed start, a net that took its recorded wiring is drawn as at the start until the list reaches its
// first jump or diode. The fill of a list of version 3 is judged last.
WireReplay replayWires(const ChangeList& changes, Technology& tech, const std::string& layout,
                       const ReplayChecks& checks, const CellReplay& cells, const std::string& output,
                       const std::string& start = "");

}  // namespace lihir
